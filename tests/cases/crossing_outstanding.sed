# Invert bit 1 of both Gray to binary conversions of the count of outstanding core resets
s/assign outstanding = gray_to_binary(reset_count) - gray_to_binary(seen_sync);/assign outstanding = {reset_count[2], ~(reset_count[2] ^ reset_count[1]), reset_count[2] ^ reset_count[1] ^ reset_count[0]} - {seen_sync[2], ~(seen_sync[2] ^ seen_sync[1]), seen_sync[2] ^ seen_sync[1] ^ seen_sync[0]};/
