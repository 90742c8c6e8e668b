# ==============================================================================
# spare_resized.sed
# Placed DEF with a NAND2 of the SPI cluster upsized
# ==============================================================================

# Message: FAIL: spare u_core/u_spare_spi/u_nand is sg13g2_nand2_2, not sg13g2_nand2_1

s/^\(    - u_core\\\/u_spare_spi\\\/u_nand \)sg13g2_nand2_1 /\1sg13g2_nand2_2 /
