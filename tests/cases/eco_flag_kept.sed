# A core reset leaves the over-arrival flag
s/error_flags <= 7'd0;/error_flags <= {error_flags[6], 6'd0};/
