# laypnr settings that OpenROAD lacks, sourced by flow/common/setup.tcl

# Repairs add no buffers against crosstalk on nets that neighbours could flip. No limit of the specification
# asks for them, and they take cells and routing tracks.
set_signoff_parts -noise_cures 0

# Abstract that keeps exact shapes only within DISTANCE um of the block's edges and closes the rest of each
# layer in use, for a level whose settings ask for it
proc abstract_edge_detail {distance} {
    return [list -edge_detail $distance]
}
