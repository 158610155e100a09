// Four-state reset check: control outputs known and idle after both resets
`timescale 1ns/1ps
module ttr_reset_x_tb;

  localparam real CORE_FALL_NS = 2.0;
  localparam real FABRIC_FALL_NS = 4.5;
  localparam real RESET_NS = 16.0;
  localparam real END_NS = 400.0;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic s_tready;
  logic desc_valid;
  logic [127:0] desc_data;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [15:0] scan_out;

  logic core_asserted = 1'b0;
  logic fabric_asserted = 1'b0;
  int fabric_edges = 0;
  int errors = 0;
  int core_reset_checks = 0;
  int core_run_checks = 0;
  int fabric_reset_checks = 0;
  int fabric_run_checks = 0;

  always #0.470588 core_clk = ~core_clk;
  always #1.0 fabric_clk = ~fabric_clk;

  // Data inputs stay unknown throughout, so an unknown that leaks from them
  // into a control output shows too. scan_out is left out because it
  // carries no defined value in functional operation.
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

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) begin
      $display("at %0.3f ns: %s", $realtime, what);
    end
  endtask

  // resets
  // Both pins start high, so every flop and SRAM word powers up unknown.
  // Each pin is then held low for exactly the minimum length, and each
  // edge is kept clear of the clock edges.
  initial begin
    #(CORE_FALL_NS);
    core_rst_n = 1'b0;
    core_asserted = 1'b1;
    #0.01;
    if (s_tready !== 1'b0 || desc_valid !== 1'b0) begin
      fail($sformatf("core pin fell, s_tready %b desc_valid %b", s_tready, desc_valid));
    end
    #(RESET_NS - 0.01);
    core_rst_n = 1'b1;
  end

  initial begin
    #(FABRIC_FALL_NS);
    fabric_rst_n = 1'b0;
    fabric_asserted = 1'b1;
    #0.01;
    if (ahb_hreadyout !== 1'b0) begin
      fail($sformatf("fabric pin fell, ahb_hreadyout %b", ahb_hreadyout));
    end
    #(RESET_NS - 0.01);
    fabric_rst_n = 1'b1;
  end

  // core outputs, once a cycle between edges
  // With s_tvalid low, s_tready stays low after the sweep as well.
  always @(negedge core_clk) begin
    if (core_asserted) begin
      if (core_rst_n) begin
        core_run_checks++;
      end else begin
        core_reset_checks++;
      end
      if (s_tready !== 1'b0 || desc_valid !== 1'b0) begin
        fail($sformatf("s_tready %b desc_valid %b, core reset pin %b", s_tready, desc_valid, core_rst_n));
      end
    end
  end

  // fabric outputs
  // hreadyout rises on the second fabric edge after release. hresp is held
  // at OKAY in reset too, because a master takes hresp high with hreadyout
  // low as the first cycle of an ERROR response.
  always @(posedge fabric_clk) begin
    if (fabric_asserted && fabric_rst_n) begin
      fabric_edges++;
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_asserted) begin
      logic ready_expected;
      ready_expected = fabric_rst_n && fabric_edges >= 2;
      if (fabric_rst_n) begin
        fabric_run_checks++;
      end else begin
        fabric_reset_checks++;
      end
      if (ahb_hreadyout !== ready_expected || ahb_hresp !== 1'b0) begin
        fail($sformatf("ahb_hreadyout %b (expected %b) ahb_hresp %b, fabric reset pin %b, %0d edges after release",
                       ahb_hreadyout, ready_expected, ahb_hresp, fabric_rst_n, fabric_edges));
      end
    end
  end

  // Past the table sweep, which takes 256 core cycles after release.
  initial begin
    #(END_NS);
    $display("checks: core %0d in reset, %0d after; fabric %0d in reset, %0d after",
             core_reset_checks, core_run_checks, fabric_reset_checks, fabric_run_checks);
    if (core_reset_checks < 16 || core_run_checks < 350 || fabric_reset_checks < 7 || fabric_run_checks < 180) begin
      $display("RESET_X FAIL: too few checks");
    end else if (errors != 0) begin
      $display("RESET_X FAIL: %0d control output values unknown or not idle", errors);
    end else begin
      $display("RESET_X PASS: every control output known and idle after both resets");
    end
    $finish;
  end

endmodule
