# A buffer under a name that the flow never gives is added, so it falls in no class and the count
# is one over the report's.
set stray [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] stray_buffer]
puts "case: added [$stray getName]"
