# RTL whose operand ports' ready also follows the head entry of the tile queue, which has no reset
s/out_ready <= sync_n;/out_ready <= sync_n \&\& tile_last != 6'd0;/
