# taps and end caps; every cell then lies within 10 um of a tap along its row
tapcell -distance 20 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)
