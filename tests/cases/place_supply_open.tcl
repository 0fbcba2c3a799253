# Staging macro with its VDD pin cut off
set block [ord::get_db_block]
[[$block findInst u_stage_a.u_ram_low.u_macro] findITerm VDD] disconnect
