# laypnr settings that OpenROAD lacks, sourced by flow/common/setup.tcl

# Repairs add no buffers against crosstalk on nets that neighbours could flip. No limit of the specification
# asks for them, and they take cells and routing tracks.
set_signoff_parts -noise_cures 0
