# Estimates of wires after placement and on global routes are read from the kit's extraction rules, so that the
# tree is balanced and hold is repaired on the figures that extraction will give. set_extraction_rules_file is
# the router's own command; -flow keeps it over the platform's wire settings.
set_extraction_rules_file -flow $::platform/rcx_patterns.rules
