# spare group: gates for a change to a counter, a comparison, a multiplexer
# (AO22 with an inverter) or a control bit, a scan flop on the clock and two
# ties, all LVT like the logic around them
SPARE_CELLS    := TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L \
                  NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
                  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L AO22x1_ASAP7_75t_L \
                  SDFHx1_ASAP7_75t_L
SPARE_PATTERN  := spare_*
# um from any register to the nearest group's centre
SPARE_DISTANCE := 20
