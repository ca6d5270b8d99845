# AGE TICK
# The decrement of the interval already forms nor(interval[14:0]) as _21074_,
# and _21075_ = xnor(interval[15], _21074_), so zero = _21074_ & ~_21075_.
# Every used input leaves the tie, because a tie wire left on one pin of a
# spare covers its neighbours.
gate age_borrow_n inv A=_21074_
gate age_interval_zero nor2 A=@age_borrow_n B=_21075_
gate age_elapsed_n inv A=_21133_
gate age_tick_next nor2 A=@age_elapsed_n B=@age_interval_zero
load u_stream_detect.age_tick$_DFF_PN0_ D @age_tick_next

# REVISION READ
# net12452 is command_index[3:0] == 7 and net5447 is command_index[7:4] == 0.
# A read of index 7 gives 0 in bit 0 of revision 0, so the mux passes the read
# strobe (net12082) for index 7 and the old bit otherwise.
gate revision_index_n nand2 A=net12452 B=net5447
gate revision_read_next mux2 S=@revision_index_n A0=net12082 A1=_17512_
load u_cmd_front.read_stage_value[0]$_DFF_P_ D @revision_read_next

