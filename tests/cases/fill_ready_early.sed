# Gate fill_ready with the synchronizer's output after its register, so that it falls as soon as core_rst_n falls
s/^  output logic        fill_ready,$/  output logic        fill_ready_pin,/
s/^  logic       accept;$/  logic       accept;\n  logic       fill_ready;\n  assign fill_ready_pin = fill_ready \&\& sync_n;/
s/\.fill_ready(fill_ready),/.fill_ready_pin(fill_ready),/
