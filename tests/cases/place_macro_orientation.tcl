# Staging macro turned upside down
set block [ord::get_db_block]
set macro [$block findInst u_stage_b.u_ram_high.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setPlacementStatus FIRM
