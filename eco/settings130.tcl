# SPEED GRADE AT 130 MHZ
set eco_period 7.6923                  ;# 130 MHz
set eco_constraints [list [file normalize [file dirname [info script]]/../constraints/viterbo_spe_eco130.sdc]]

# Setup is repaired to 0.10 ns by the sign-off's parasitics of the round's
# start. The round's own extraction read up to 94 ps off the sign-off's on
# the 120 MHz database, so a round is accepted on the sign-off's slack alone.
set eco_setup_margin 0.10
set eco_hold_margin 0.05
set eco_change_limit 4.0               ;# percent of the base's standard cells, 120 and 130 MHz rounds together
set eco_report_ends 100

# A resized flop would have its clock leaf net routed again. Registers and
# clock gates are held, so that an SRAM read capture path is mended on its
# data net and every clock sink keeps the base's arrival.
set eco_hold_registers 1
