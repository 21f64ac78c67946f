# laypnr's own repair settings, for every stage of both levels. Its design
# repair also buffers nets against crosstalk from switching neighbours (on
# resets, block inputs and wires over the tiles), which no limit of the kit
# or the specification asks for and sign-off's timing does not model. On
# the top of clean sign-off run 2 these cures were most of the 16,885 slew
# and load buffers placed after global routing.
set_signoff_parts -noise_cures 0
