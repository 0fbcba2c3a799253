# Take a register request without waiting for every core reset's acknowledgement
s/assign take = rst_n \&\& request_sync \&\& request_seen_low \&\& !pending \&\& !acknowledge;/assign take = rst_n \&\& request_sync \&\& !acknowledge;/
