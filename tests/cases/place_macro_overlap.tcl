# Bank moved onto its neighbour
set block [ord::get_db_block]
set first [$block findInst u_bank0.u_macro]
set second [$block findInst u_bank1.u_macro]
$second setPlacementStatus PLACED
$second setLocation [[$first getBBox] xMin] [[$first getBBox] yMin]
$second setPlacementStatus FIRM
