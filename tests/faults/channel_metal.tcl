# Puts metal and a cell at the notch pin channels of the routed database, as a deliberate test bug for the
# abstract's channel search

set path build/flow/12_finish.odb
read_db $path
set block [ord::get_db_block]
set m5 [[[ord::get_db] getTech] findLayer M5]
proc um {value} { expr {round($value * 1000)} }

# Pin alu_tag[0] stands at 76.704 to 76.728 um on M5 and alu_tag[3] at 75.552 to 75.576 um, both 0.096 um
# above the notch edge at 80.73 um.
set other [odb::dbSWire_create [$block findNet _0554_] ROUTED]
odb::dbSBox_create $other $m5 [um 76.704] [um 80.74] [um 76.728] [um 80.80] STRIPE
set wide [odb::dbSWire_create [$block findNet _0556_] ROUTED]
odb::dbSBox_create $wide $m5 [um 76.760] [um 80.80] [um 76.820] [um 80.95] STRIPE
set own [odb::dbSWire_create [$block findNet {alu_tag[3]}] ROUTED]
odb::dbSBox_create $own $m5 [um 75.530] [um 80.74] [um 75.552] [um 80.80] STRIPE
set tap [$block findInst TAP_TAPCELL_ROW_0_2714]
$tap setPlacementStatus PLACED
$tap setLocation [um 76.65] [um 80.73]

# The database may be a link into another build, which must stay as it is.
file delete $path
write_db $path
