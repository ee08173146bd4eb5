# ESTIMATES FROM THE EXTRACTION RULES
# Placement estimates then price each net by the rules' layers and widths, as extraction will, in place of the
# platform's average layer. A database does not keep the rules file, so every step reads it again.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
