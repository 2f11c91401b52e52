# written by scripts/eco_sizes.py from run 026's sign-off setup reports: every stage of
# 0.3 ns or more on a path with less than 0.1 ns of slack, one size up, or two
# from 0.8 ns
foreach {instance from to} {
  {max_cap224868} sg13g2_buf_1 sg13g2_buf_2
  {rebuffer248962} sg13g2_inv_1 sg13g2_inv_4
  {rebuffer252632} sg13g2_inv_1 sg13g2_inv_4
  {rebuffer256269} sg13g2_inv_2 sg13g2_inv_8
  {rebuffer27902} sg13g2_inv_1 sg13g2_inv_4
  {rebuffer282086} sg13g2_buf_4 sg13g2_buf_8
  {rebuffer282129} sg13g2_buf_2 sg13g2_buf_4
  {u_assigner._08898_} sg13g2_nand2_1 sg13g2_nand2_2
  {u_assigner._08904_} sg13g2_inv_1 sg13g2_inv_4
  {u_builder_front._20170_} sg13g2_nor2_1 sg13g2_nor2_2
  {u_builder_front._20549_} sg13g2_nor2_1 sg13g2_nor2_2
  {u_builder_front._20551_} sg13g2_nor2_1 sg13g2_nor2_2
  {u_builder_front._20552_} sg13g2_nor2_1 sg13g2_nor2_2
} {
  set inst [[ord::get_db_block] findInst [string map {\\ {}} $instance]]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "eco sizes: $instance is not a $from"
  }
  replace_cell $instance $to
}
