# Wire estimates from the platform's extraction rules (laypnr)

# Without rules laypnr prices clock trunks by its own guess of their layers. At global
# route that put the clk registers 24 ps (FF) to 42 ps (SS) later than sign-off's
# extraction, and SRAM clock leads up to 18 ps off. With the rules both came within 4 ps.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
