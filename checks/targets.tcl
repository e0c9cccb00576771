# clock tree, in ps
set partition_skew 80
set partition_core_skew 50
set block_core_skew 100
set insertion_limit 595

# Gray pointer buses, in ps
set gray_spread 250
set gray_delay 900

# deskewed elastic-buffer read to the output register, in core cycles
set latency_limit 10
