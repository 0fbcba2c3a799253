# Take a register request without waiting for the reset event's acknowledgement
s/assign take = request_sync \&\& request_seen_low \&\& !event_pending \&\& !acknowledge;/assign take = request_sync \&\& !acknowledge;/
