# Cuts the clk port off its tree in the routed database, as a deliberate test bug for the clock report

set path build/flow/12_finish.odb
read_db $path
set block [ord::get_db_block]
set port [$block findBTerm clk]
$port disconnect
$port connect [odb::dbNet_create $block clk_cut]

# The database may be a link into another build, which must stay as it is.
file delete $path
write_db $path
