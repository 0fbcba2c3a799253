# A landing of no bytes sets the over-arrival flag
s/ \&\& landing_chunks != 4'd0;/;/
