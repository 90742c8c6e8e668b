# ==============================================================================
# release_2_3.mk
# Layout settings of release 2.3
# ==============================================================================

# Read only by the build of release 2.3 (LAYOUT_RELEASE = 2.3), after the
# settings of flow/compact.mk, flow/fast.mk and flow/spare.mk.

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The SPI frame arm register stays in the SPI fence at the south end of the
# spine, while the other SCK registers leave it with the scan swap, so the SCK
# tree runs the length of the spine and leaves the SCK registers 1.5 ns after
# the CORE_CLK mean in shift from the nearest leaf. The SCK mux's test input
# then takes the CORE_CLK net within this distance (um) that balances them.
export SCK_TEST_CLOCK_REACH = 300
