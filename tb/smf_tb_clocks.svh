// Bench clocks and resets

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // Run the core clock with the odd picosecond in its low phase, so that the period stays exact
  task automatic run_core_clock(real period);
    real high;
    real low;
    high = $floor(period * 500.0) / 1000.0;
    low = period - high;
    forever begin
      #(low) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  endtask

  // Start the APB clock at an odd offset, so that its edges never meet the core's
  task automatic run_apb_clock(real period);
    #(3.217);
    forever begin
      #(period / 2.0) apb_clk = 1'b1;
      #(period / 2.0) apb_clk = 1'b0;
    end
  endtask
