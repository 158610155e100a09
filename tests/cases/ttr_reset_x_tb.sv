// Four-state reset check: every control output known after both resets
`timescale 1ns/1ps
module ttr_reset_x_tb;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic s_tready;
  logic desc_valid;
  logic [127:0] desc_data;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [15:0] scan_out;
  int errors = 0;
  int checked = 0;

  always #0.470588 core_clk = ~core_clk;
  always #1.0 fabric_clk = ~fabric_clk;

  // Data inputs stay unknown throughout, so an unknown that leaks from them
  // into a control output shows too.
  ttr dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .s_tvalid(1'b0),
    .s_tready(s_tready),
    .s_tdata({512{1'bx}}),
    .s_tlast(1'bx),
    .s_tuser({64{1'bx}}),
    .desc_valid(desc_valid),
    .desc_ready(1'b1),
    .desc_data(desc_data),
    .ahb_hsel(1'b0),
    .ahb_haddr({12{1'bx}}),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'bx),
    .ahb_hsize({3{1'bx}}),
    .ahb_hwdata({32{1'bx}}),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // both resets at the minimum length of 16 ns
  initial begin
    #16.0;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
  end

  // control outputs from the first edges after release
  always @(posedge core_clk) begin
    if ($realtime > 20.0) begin
      checked++;
      if ($isunknown({s_tready, desc_valid})) begin
        errors++;
        if (errors < 10) $display("unknown core control output at %0t ns: s_tready %b desc_valid %b", $realtime, s_tready, desc_valid);
      end
    end
  end

  always @(posedge fabric_clk) begin
    if ($realtime > 24.0) begin
      checked++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        errors++;
        if (errors < 10) $display("unknown fabric control output at %0t ns: hreadyout %b hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  // past the table sweep
  initial begin
    #400.0;
    if (checked < 500 || errors != 0) begin
      $display("RESET_X FAIL: %0d unknown control outputs in %0d checks", errors, checked);
    end else begin
      $display("RESET_X PASS: %0d checks, no unknown control output", checked);
    end
    $finish;
  end

endmodule
