# SAMPLE FIFO POINTER
# The gate latency budget gives the Gray write pointer 2 ns from its fe_clk pin to the first
# synchronizer stage, counting any lead of the clk tree over the fe_clk tree, so the bound keeps
# the clock latencies. It is tighter than the crossing bound of functional.sdc, which ignores them.
set gray_pointer [get_cells {u_core.u_fe_capture.wr_ptr_gray*}]
set gray_sync [get_cells {u_core.u_sample_fifo_rd.u_sync_wr_ptr.stage1_q*}]
set_max_delay 2.0 -from $gray_pointer -to $gray_sync
