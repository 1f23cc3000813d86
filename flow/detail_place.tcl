# Before legalization (ORFS PRE_DETAIL_PLACE_TCL)

# The partial blockages steered global placement away from the macro channels and the
# transform arrays. The legalizer treats any blockage as full and would fail on the cells
# that global placement left inside them, so they go now.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# Buffers from timing repair have no supply connections yet.
connect_supplies
