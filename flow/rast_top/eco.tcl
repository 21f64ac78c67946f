# rast_top ECO settings

set setup_margin 5
