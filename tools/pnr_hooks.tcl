# options that only this tool's commands take; the flow runs without them on another tool
set cts_options {-max_skew 45}

# a hold margin just under zero keeps the repair from padding ends that already meet hold
# "for coupling and variation" (RSZ-9495), which took over 4,000 buffers on this block
set hold_repair_options {-hold_margin -0.01}
