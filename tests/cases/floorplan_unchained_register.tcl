# A copy of the placed database with one more scan register, named as the
# arbiter's and placed beside its spares, on no chain.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set spare [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] spare_*_sdfhx1_*] 0]
set register [odb::dbInst_create $block $master u_arbiter.unchained_register]
$register setLocation {*}[[$block findInst $spare] getLocation]
$register setPlacementStatus PLACED
write_db $::env(CASE_OUT)
