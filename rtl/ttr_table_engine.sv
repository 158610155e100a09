// Table sweep, table commands and the hash probe.
// After every core reset we write zero into all 256 rows of every table
// macro, one row per cycle, and only then raise core_ready. Reads and writes
// go to the back through the tbl_* port, whose fields are the held command
// copy. A probe is computed here and is done in the next cycle.
module ttr_table_engine (
  input  logic clk,
  input  logic gated_clk,
  input  logic rst,

  output logic core_ready,
  output logic sweep_active,
  output logic [7:0] sweep_row,

  input  logic table_start,
  input  logic [1:0] command_op,
  input  logic [1:0] command_table,
  input  logic [8:0] command_row,
  input  logic [255:0] command_data,
  output logic command_error,
  output logic table_done,
  output logic [255:0] result_data,

  output logic tbl_req,
  output logic [1:0] tbl_op,
  output logic [1:0] tbl_table,
  output logic [8:0] tbl_index,
  output logic [255:0] tbl_wdata,
  input  logic tbl_done,
  input  logic [255:0] tbl_rdata
);

  import ttr_pkg::*;

  // sweep after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_row <= '0;
      core_ready <= 1'b0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'hFF) begin
        sweep_active <= 1'b0;
        core_ready <= 1'b1;
      end
    end
  end

  // command check
  assign command_error = (command_op == 2'd0)
                       | ((command_table == 2'd3) & (command_op != OP_PROBE));

  // table port
  logic probe_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_req <= 1'b0;
      probe_done <= 1'b0;
    end else begin
      probe_done <= table_start & (command_op == OP_PROBE);
      if (table_start && command_op != OP_PROBE) begin
        tbl_req <= 1'b1;
      end else if (tbl_done) begin
        tbl_req <= 1'b0;
      end
    end
  end

  assign tbl_op = command_op;
  assign tbl_table = command_table;
  assign tbl_index = command_row;
  assign tbl_wdata = command_data;
  assign table_done = probe_done | (tbl_req & tbl_done);

  // results: DATA6 and DATA7 for a probe, the whole entry for a read
  logic [8:0] hash_way0;
  logic [8:0] hash_way1;

  assign hash_way0 = hash0(command_data[191:0]);
  assign hash_way1 = hash1(command_data[191:0]);

  always_ff @(posedge gated_clk) begin
    if (table_start && command_op == OP_PROBE) begin
      result_data[223:192] <= '0;
      result_data[255:224] <= {7'b0, hash_way1, 7'b0, hash_way0};
    end
    if (tbl_req && tbl_done && tbl_op == OP_READ) begin
      result_data <= tbl_rdata;
    end
  end

endmodule
