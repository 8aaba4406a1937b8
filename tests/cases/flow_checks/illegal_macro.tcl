# Stage check on the placed tile with two SRAM macros, one fixed across the
# east edge and one left movable on top of it
source flow/open.tcl

read_lef $platform/lef/fakeram_256x128.lef
set block [ord::get_db_block]
set master [[ord::get_db] findMaster fakeram_256x128]
set die [$block getDieArea]
set stray [odb::dbInst_create $block $master u_sram_stray]
$stray setLocation [expr {[$die xMax] - 10000}] 0
$stray setPlacementStatus FIRM
set loose [odb::dbInst_create $block $master u_sram_loose]
$loose setLocation [expr {[$die xMax] - 20000}] 0
$loose setPlacementStatus PLACED
global_connect

source flow/check_stage.tcl
