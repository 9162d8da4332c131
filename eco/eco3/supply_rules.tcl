# ECO 2's final database is read from a DEF, which carries no global connection rules, so the
# cells and fillers that an edit adds would join no supply net. The rules go back in first.
read_db $::env(START_DB)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
write_db $::env(OUTPUT_DB)
