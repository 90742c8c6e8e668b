# ==============================================================================
# sdc_port_renamed.sed
# Functional constraints naming a TEST_MODE port that does not exist
# ==============================================================================
s/get_ports {TEST_MODE}/get_ports {TEST_MODE_N}/
