# Estimates on routed wires follow the extraction rules, so that the spine's
# chain is chosen on the delays that extraction will give.
set_extraction_rules_file $extraction_rules
