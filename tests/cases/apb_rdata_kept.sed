# Keep apb_rdata through an APB reset
s/apb_rdata <= sync_n ? rdata_next : 32'd0;/apb_rdata <= rdata_next;/
