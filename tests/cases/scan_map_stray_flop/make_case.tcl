read_db $::env(SIM_DB)
set block [ord::get_db_block]

odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] case_stray_flop
puts "case_stray_flop added, on no net"

write_db $::env(CASE_DB)
