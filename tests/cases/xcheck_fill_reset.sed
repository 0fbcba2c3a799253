# RTL whose fill port leaves its count of fills in flight out of reset
/^\s*in_flight <= 3'd0;$/d
