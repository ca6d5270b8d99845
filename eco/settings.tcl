# TIMING ECO TO 120 MHZ
set eco_period 8.3333                  ;# 120 MHz
set eco_setup_margin 0.02              ;# ns: the agreement bound of the round's extraction with the sign-off's
# Hold at the fast corner: the flow repaired hold with 0.1 ns in hand for the
# SRAM inputs (hold_margin), and routing took that down to some 0.03 ns at
# two SRAM data pins. The ECO gives back half of it.
set eco_hold_margin 0.05
set eco_change_limit 4.0               ;# percent of the base's standard cells, over all rounds
set eco_report_ends 100                ;# endpoints listed before and after a round
set eco_constraints {}                 ;# the base constraints alone
set eco_hold_registers 0               ;# the round had no register on a path to mend
