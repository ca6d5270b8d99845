# Registers whose next state revision 1 changes, named as in the netlists
# without the register type suffix. The equivalence footprint of both the
# routed and the synthesis netlists must be exactly this list.
u_stream_detect.age_tick
u_cmd_front.read_stage_value[0]
