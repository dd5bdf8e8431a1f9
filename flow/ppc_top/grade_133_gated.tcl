# Settings of release 1.3, the 133 MHz grade with clock gates, read after the level's own

source $::env(FLOW_DIR)/ppc_top/grade_133.tcl

# Clock gates
# One gate for every enable, with the tree behind it built by the clock stage
set clock_gate_merge 1

# Clock tree
# A net behind a clock gate that the tree builder leaves bare gets this buffer behind its gate.
set clock_gate_buffer sg13g2_buf_4

