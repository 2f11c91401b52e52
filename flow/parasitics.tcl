# sign-off times the slow corner at 1.12 times the extracted capacitance
# and the fast corner at 0.88 times it, since the kit's extraction rules
# are nominal only; the flow times its routed layouts the same way
proc read_extracted_parasitics {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
  exec python3 $::env(FLOW_DIR)/scale_spef.py $stem.spef \
    --corner 1.12 ${stem}_slow.spef --corner 0.88 ${stem}_fast.spef
  read_spef -corner slow ${stem}_slow.spef
  read_spef -corner fast ${stem}_fast.spef
}
