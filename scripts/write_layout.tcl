read_db $::env(CHECK_LAYOUT)
write_def $::env(CHECK_OUT).def
write_verilog $::env(CHECK_OUT).v
