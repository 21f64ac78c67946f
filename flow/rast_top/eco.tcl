# rast_top ECO settings

# With 5 ps, repair left scan_out[39] 0.9 ps short on the extracted layout
# (top route run 7): that path is the tile's clock-to-output and three
# buffers, and a wider margin lets repair resize them
set setup_margin 15
