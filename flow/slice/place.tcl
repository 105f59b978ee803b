# ============================================================================
# place.tcl
# Legalization with design and setup repair
# ============================================================================

source flow/common/libraries.tcl
source flow/common/stage.tcl

load_stage 5_stitch

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Global placement is not run again here: it would move the flops away from
# the order in which the chains were stitched.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone"
detailed_placement
optimize_mirroring
check_placement

save_stage 6_place
