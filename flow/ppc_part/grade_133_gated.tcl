# Settings of release 1.3, the 133 MHz grade with clock gates, read after the level's own

source $::env(FLOW_DIR)/ppc_part/grade_133.tcl

# Clock gates
# One gate for every enable, with the tree behind it built by the clock stage
set clock_gate_merge 1

# Clock tree
# A net behind a clock gate that the tree builder leaves bare gets this buffer behind its gate.
set clock_gate_buffer sg13g2_buf_4

# The leaves drive at most eight registers each, and the tree builder sized them to buf_8 and buf_16 for its
# own slew aim, where most of the tree's power went. A smaller leaf buffer keeps the clock slew within its limit.
set clock_leaf_buffer sg13g2_buf_4


# Views for the top
# Pieces of the partition's own wires that overlap a pin join the pin in the abstract, so the top's router
# sees no obstruction of another net on the pin.
set views_join_pin_stubs 1
