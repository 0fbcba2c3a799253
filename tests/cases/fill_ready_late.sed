# Load fill_ready from the fill port's registered reset, so that it falls one edge late and is low in R0
s/fill_ready <= sync_n \&\& (!rst_n || in_flight_next < 3'(FILL_DEPTH));/fill_ready <= rst_n \&\& in_flight_next < 3'(FILL_DEPTH);/
