// Scan shift through all 16 chains of the gate-level netlist
`timescale 1ns/1ps
module ttr_scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int FABRIC_CHAIN = 15;
  localparam int MAX_SHIFTS = 4096;
  localparam real HALF_PERIOD = 5.0;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic [15:0] scan_in = 'x;
  wire [15:0] scan_out;
  wire s_tready;
  wire desc_valid;
  wire [127:0] desc_data;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  int length [CHAINS];
  int inverted [CHAINS];
  int margin = 64;
  int seed = 1;
  int shifts = 0;
  bit pattern [CHAINS][MAX_SHIFTS];
  logic observed [CHAINS][MAX_SHIFTS];
  bit core_done = 1'b0;
  bit fabric_done = 1'b0;

  // Resets are held inactive, and with test_mode high the tester owns them.
  ttr dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(1'b1),
    .s_tvalid(1'b0),
    .s_tready(s_tready),
    .s_tdata({512{1'b0}}),
    .s_tlast(1'b0),
    .s_tuser({64{1'b0}}),
    .desc_valid(desc_valid),
    .desc_ready(1'b1),
    .desc_data(desc_data),
    .ahb_hsel(1'b0),
    .ahb_haddr({12{1'b0}}),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize({3{1'b0}}),
    .ahb_hwdata({32{1'b0}}),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain table and pattern
  // Every flop powers up unknown and scan_in stays unknown until the first
  // shift, so a chain's output turns known exactly after its length.
  initial begin
    int longest;
    bit missing;
    longest = 0;
    missing = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value) && value > 0) begin
        length[chain] = value;
      end else begin
        missing = 1'b1;
      end
      if ($value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        inverted[chain] = value;
      end else begin
        missing = 1'b1;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    void'($value$plusargs("margin=%d", margin));
    void'($value$plusargs("seed=%d", seed));
    shifts = longest + margin;
    if (missing || longest == 0 || shifts >= MAX_SHIFTS) begin
      $display("FAIL: chain lengths or inversions missing (longest %0d, %0d shifts)", longest, shifts);
      $display("SCAN_SHIFT FAIL");
      $finish;
    end
    $display("shifting %0d bits into every chain, seed %0d", shifts, seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index <= shifts; bit_index++) begin
        pattern[chain][bit_index] = $random(seed);
      end
    end
    fork
      shift_core();
      shift_fabric();
    join_none
  end

  // clocks
  // Both run at 10 ns in shift. The fabric clock lags by a quarter period so
  // that the two domains never share an edge.
  initial begin
    wait (shifts > 0);
    forever #HALF_PERIOD core_clk = ~core_clk;
  end

  initial begin
    wait (shifts > 0);
    #(HALF_PERIOD / 2);
    forever #HALF_PERIOD fabric_clk = ~fabric_clk;
  end

  // shift
  // scan_in changes on the falling edge, and scan_out is sampled there
  // before the change, after as many rising edges as the index says.
  task automatic load_bits(input bit fabric, input int index);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((chain == FABRIC_CHAIN) == fabric) begin
        observed[chain][index] = scan_out[chain];
        scan_in[chain] = pattern[chain][index];
      end
    end
  endtask

  task automatic shift_core;
    load_bits(1'b0, 0);
    for (int index = 1; index <= shifts; index++) begin
      @(negedge core_clk);
      load_bits(1'b0, index);
    end
    core_done = 1'b1;
  endtask

  task automatic shift_fabric;
    load_bits(1'b1, 0);
    for (int index = 1; index <= shifts; index++) begin
      @(negedge fabric_clk);
      load_bits(1'b1, index);
    end
    fabric_done = 1'b1;
  endtask

  // watchdog
  initial begin
    wait (shifts > 0);
    #((shifts + 16) * 2 * HALF_PERIOD);
    $display("FAIL: shift not finished after %0d clock periods", shifts + 16);
    $display("SCAN_SHIFT FAIL");
    $finish;
  end

  // compare
  // The measured length is the smallest delay at which scan_out repeats
  // scan_in over the rest of the run, in one polarity or the other. At
  // least 8 bits must overlap to count as a match.
  task automatic measure(input int chain, output int measured, output int polarity);
    measured = -1;
    polarity = -1;
    for (int delay = 1; delay <= shifts - 8 && measured < 0; delay++) begin
      bit matched;
      bit flip;
      matched = 1'b1;
      flip = observed[chain][delay] ^ pattern[chain][0];
      for (int index = delay; index <= shifts && matched; index++) begin
        if (observed[chain][index] !== (pattern[chain][index - delay] ^ flip)) begin
          matched = 1'b0;
        end
      end
      if (matched) begin
        measured = delay;
        polarity = flip;
      end
    end
  endtask

  initial begin
    int failed;
    wait (core_done && fabric_done);
    failed = 0;
    $display("chain  length  measured  known after  inverted  compared  wrong  unknown");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int known_after;
      int measured;
      int polarity;
      int wrong;
      int unknown;
      int expected_polarity;
      logic sample;
      expected_polarity = inverted[chain] % 2;
      known_after = -1;
      // Icarus misreads $isunknown on a word of this array, so each bit is
      // copied out first.
      for (int index = 0; index <= shifts && known_after < 0; index++) begin
        sample = observed[chain][index];
        if (!$isunknown(sample)) begin
          known_after = index;
        end
      end
      wrong = 0;
      unknown = 0;
      for (int index = length[chain]; index <= shifts; index++) begin
        sample = observed[chain][index];
        if ($isunknown(sample)) begin
          unknown++;
        end else if (sample !== (pattern[chain][index - length[chain]] ^ expected_polarity[0])) begin
          if (wrong == 0) begin
            $display("FAIL: chain %0d shift %0d: scan_out %b, expected %b", chain, index,
                     sample, pattern[chain][index - length[chain]] ^ expected_polarity[0]);
          end
          wrong++;
        end
      end
      measure(chain, measured, polarity);
      $display("%5d  %6d  %8d  %11d  %8d  %8d  %5d  %7d", chain, length[chain], measured, known_after,
               polarity, shifts - length[chain] + 1, wrong, unknown);
      if (wrong || unknown || measured != length[chain] || known_after != length[chain] ||
          polarity != expected_polarity) begin
        $display("FAIL: chain %0d, length %0d, measured %0d, known after %0d, inverted %0d of %0d, %0d wrong, %0d unknown",
                 chain, length[chain], measured, known_after, polarity, expected_polarity, wrong, unknown);
        failed++;
      end
    end
    if (failed) begin
      $display("SCAN_SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN_SHIFT PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
