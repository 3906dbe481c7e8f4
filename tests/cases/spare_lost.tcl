# The placed database with one spare gate removed, which the spare count must refuse.
read_db $::env(SPARE_SOURCE)
set inst [[ord::get_db_block] findInst spare_g00_nand2]
$inst setDoNotTouch 0
[[ord::get_db_block] findNet spare_g00_tie0] setDoNotTouch 0
odb::dbInst_destroy $inst
write_db $::env(SPARE_LOST)
