# spare group: gates for a change to a counter, a comparison, a multiplexer
# (AO22 with an inverter) or a control bit, a scan flop on the clock and two
# ties, all LVT like the logic around them
SPARE_CELLS    := TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L \
                  NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
                  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L AO22x1_ASAP7_75t_L \
                  SDFHx1_ASAP7_75t_L
SPARE_PATTERN  := spare_*
# um from any point of an area to the nearest lattice point, which sets the groups
SPARE_DISTANCE := 20
# um from any register to the nearest group's centre, which the checks hold: a
# group stands up to half its length (2.6 um) off its lattice point, or more
# where the point is taken
SPARE_REACH    := 23
