source [file join [file dirname [info script]] registers.sdc]

# The request, the acknowledge and the in-reset flag each cross through a two-stage synchronizer, so only the
# time to its first stage counts, bounded to the crossing budget and free of hold.
set request [registers_named *u_ring_node*ring_request*]
set request_sync [registers_named *u_ring_node*u_request_sync*meta*]
set_max_delay 900 -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync
set acknowledge [registers_named *u_ring_node*core_acknowledge*]
set acknowledge_sync [registers_named *u_ring_node*u_acknowledge_sync*meta*]
set_max_delay 900 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync
set in_reset [registers_named *u_ring_node*core_in_reset*]
set in_reset_sync [registers_named *u_ring_node*u_in_reset_sync*meta*]
set_max_delay 900 -ignore_clock_latency -from $in_reset -to $in_reset_sync
set_false_path -hold -from $in_reset -to $in_reset_sync

# The request words are held from before the request rises until the acknowledge falls, and the answer
# words from before the acknowledge rises, so they are sampled two synchronizer stages after they settle.
set ring_words [registers_named *u_ring_node*request_write* *u_ring_node*request_address* *u_ring_node*request_data*]
set core_words [registers_named *u_ring_node*reg_write* *u_ring_node*reg_address* *u_ring_node*reg_wdata*]
set_max_delay 900 -ignore_clock_latency -from $ring_words -to $core_words
set_false_path -hold -from $ring_words -to $core_words
set answer [registers_named *u_ring_node*core_error* *u_ring_node*core_rdata*]
set answer_words [registers_named *u_ring_node*answer_error* *u_ring_node*request_data*]
set_max_delay 900 -ignore_clock_latency -from $answer -to $answer_words
set_false_path -hold -from $answer -to $answer_words
