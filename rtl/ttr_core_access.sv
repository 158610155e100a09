// Core side of the register crossing.
// A new request (synchronized req high and not yet taken) is copied into
// gated registers, decoded, carried out in the register file or the table
// engine, and answered by holding ack high until req falls. A request that
// falls before its operation is issued is dropped, and a table operation
// already issued is finished but not acknowledged if its request has gone.
module ttr_core_access (
  input  logic clk,
  input  logic gated_clk,
  input  logic rst,
  input  logic core_ready,

  input  logic req,
  input  logic req_write,
  input  logic [11:2] req_address,
  input  logic [31:0] req_wdata,
  input  logic [255:0] req_data,
  input  logic [8:0] req_row,
  input  logic [1:0] req_table,

  output logic ack,
  output logic ack_error,
  output logic [31:0] ack_rdata,

  output logic access_active,

  output logic reg_write,
  output logic reg_read,
  output logic [11:2] reg_address,
  output logic [31:0] reg_wdata,
  input  logic reg_mapped,
  input  logic [31:0] reg_rdata,

  output logic table_start,
  output logic [1:0] command_op,
  output logic [1:0] command_table,
  output logic [8:0] command_row,
  output logic [255:0] command_data,
  input  logic command_error,
  input  logic table_done
);

  localparam logic [11:2] ADDR_TABLE_CMD = 10'h00D;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_CAPTURE,
    ST_EXECUTE,
    ST_TABLE,
    ST_ACK
  } state_t;

  state_t state;
  logic req_sync;
  logic req_taken;
  logic live;
  logic start;

  // The synchronizer and req_taken reset to 1, so a req still high from
  // before a core reset is not taken until it has been low once.
  ttr_sync #(
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk(clk),
    .rst(rst),
    .d(req),
    .q(req_sync)
  );

  assign start = (state == ST_IDLE) & req_sync & ~req_taken;
  assign live = req_sync & req_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_taken <= 1'b1;
    end else if (start) begin
      req_taken <= 1'b1;
    end else if (!req_sync) begin
      req_taken <= 1'b0;
    end
  end

  // payload copy
  logic copy_write;
  logic [11:2] copy_address;
  logic [31:0] copy_wdata;
  logic [255:0] copy_data;
  logic [8:0] copy_row;
  logic [1:0] copy_table;

  always_ff @(posedge gated_clk) begin
    if (state == ST_CAPTURE) begin
      copy_write <= req_write;
      copy_address <= req_address;
      copy_wdata <= req_wdata;
      copy_data <= req_data;
      copy_row <= req_row;
      copy_table <= req_table;
    end
  end

  // decode
  logic is_table_command;
  logic error;

  assign is_table_command = copy_address == ADDR_TABLE_CMD;
  assign error = ~core_ready
               | ~(is_table_command | reg_mapped)
               | (is_table_command & copy_write & command_error);

  assign reg_address = copy_address;
  assign reg_wdata = copy_wdata;
  assign reg_write = (state == ST_EXECUTE) & live & ~error & copy_write & ~is_table_command;
  assign reg_read = (state == ST_EXECUTE) & live & ~error & ~copy_write;

  assign table_start = (state == ST_EXECUTE) & live & ~error & copy_write & is_table_command;
  assign command_op = copy_wdata[1:0];
  assign command_table = copy_table;
  assign command_row = copy_row;
  assign command_data = copy_data;

  // handshake
  // ack_error has no reset. A core reset can end ack after one cycle, and
  // the fabric synchronizer may already have caught it, so the flag must
  // still give that answer.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
      ack <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (start) begin
            state <= ST_CAPTURE;
          end
        end

        ST_CAPTURE: begin
          if (live) begin
            state <= ST_EXECUTE;
          end else begin
            state <= ST_IDLE;
          end
        end

        ST_EXECUTE: begin
          if (!live) begin
            state <= ST_IDLE;
          end else if (table_start) begin
            state <= ST_TABLE;
          end else begin
            state <= ST_ACK;
            ack <= 1'b1;
            ack_error <= error;
          end
        end

        ST_TABLE: begin
          if (table_done) begin
            if (live) begin
              state <= ST_ACK;
            end else begin
              state <= ST_IDLE;
            end
            ack <= live;
            ack_error <= 1'b0;
          end
        end

        ST_ACK: begin
          if (!req_sync) begin
            state <= ST_IDLE;
            ack <= 1'b0;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == ST_EXECUTE) begin
      ack_rdata <= reg_rdata;
    end
  end

  // register file clock, one cycle ahead of the gated loads
  assign access_active = start
                       | (state == ST_CAPTURE)
                       | (state == ST_EXECUTE)
                       | (state == ST_TABLE);

endmodule
