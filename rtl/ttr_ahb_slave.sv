// AHB-Lite slave and fabric side of the register crossing.
// Fabric registers (ID, STATUS, DATA0-7, TABLE_INDEX) answer with no wait
// state. An access to a core register raises req with its payload held, waits
// for the synchronized ack, takes the read data and lowers req again. The core
// state is seen only through the synchronized core_ready, never its reset.
module ttr_ahb_slave (
  input  logic clk,
  input  logic rst,

  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // only bit 1 matters: NONSEQ and SEQ are handled alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,

  input  logic core_ready,

  output logic req,
  output logic req_write,
  output logic [11:2] req_address,
  output logic [31:0] req_wdata,
  output logic [255:0] req_data,
  output logic [8:0] req_row,
  output logic [1:0] req_table,

  input  logic ack,
  input  logic ack_error,
  input  logic [31:0] ack_rdata,
  input  logic [255:0] ack_data
);

  import ttr_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h5454_5201;

  // word addresses
  localparam logic [11:2] ADDR_ID = 10'h000;
  localparam logic [11:2] ADDR_STATUS = 10'h001;
  localparam logic [11:2] ADDR_DATA0 = 10'h004;
  localparam logic [11:2] ADDR_TABLE_INDEX = 10'h00C;
  localparam logic [11:2] ADDR_TABLE_CMD = 10'h00D;

  // Bit 2 of the state is the ready output and bit 1 the ERROR response, so
  // both outputs come straight from flops.
  typedef enum logic [2:0] {
    ST_IDLE = 3'b100,
    ST_ERROR1 = 3'b010,
    ST_ERROR2 = 3'b110,
    ST_CORE_START = 3'b000,
    ST_CORE_WAIT = 3'b001
  } state_t;

  state_t state;
  logic fabric_write;
  logic ready_sync;
  logic ack_sync;
  logic accept;

  logic [31:0] core_rdata;
  logic [7:0][31:0] data;
  logic [8:0] table_row;
  logic [1:0] table_select;

  // These two synchronizers are not reset, so that they give the true core
  // state as soon as hreadyout rises after a fabric reset.
  ttr_sync u_ready_sync (
    .clk(clk),
    .rst(1'b0),
    .d(core_ready),
    .q(ready_sync)
  );

  ttr_sync u_ack_sync (
    .clk(clk),
    .rst(1'b0),
    .d(ack),
    .q(ack_sync)
  );

  // bus outputs
  assign ahb_hreadyout = state[2] & ~rst;
  assign ahb_hresp = state[1];
  assign accept = ahb_hsel & ahb_hready & ahb_htrans[1] & ahb_hreadyout;

  // address phase decode
  logic size_ok;
  logic fabric_space;
  logic fabric_mapped;
  logic address_error;

  assign size_ok = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign fabric_space = ahb_haddr[11:2] < ADDR_TABLE_CMD;
  assign fabric_mapped = (ahb_haddr[11:2] == ADDR_ID)
                       | (ahb_haddr[11:2] == ADDR_STATUS)
                       | (ahb_haddr[11:2] >= ADDR_DATA0);
  assign address_error = ~size_ok | (fabric_space & ~fabric_mapped);

  // table read and probe results
  logic table_command;
  logic load_all;
  logic load_probe;

  assign table_command = (req_address == ADDR_TABLE_CMD) & req_write;
  assign load_all = table_command & (req_wdata[1:0] == OP_READ);
  assign load_probe = table_command & (req_wdata[1:0] == OP_PROBE);

  // protocol state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
      fabric_write <= 1'b0;
      req <= 1'b0;
    end else begin
      case (state)
        ST_IDLE, ST_ERROR2: begin
          fabric_write <= 1'b0;
          state <= ST_IDLE;
          if (accept) begin
            if (address_error) begin
              state <= ST_ERROR1;
            end else if (fabric_space) begin
              fabric_write <= ahb_hwrite;
            end else if (ready_sync) begin
              state <= ST_CORE_START;
            end else begin
              state <= ST_ERROR1;
            end
          end
        end

        ST_ERROR1: begin
          state <= ST_ERROR2;
        end

        // wait here until the previous handshake has fully closed
        ST_CORE_START: begin
          if (!ready_sync) begin
            state <= ST_ERROR1;
          end else if (!ack_sync) begin
            req <= 1'b1;
            state <= ST_CORE_WAIT;
          end
        end

        ST_CORE_WAIT: begin
          if (!ready_sync) begin
            req <= 1'b0;
            state <= ST_ERROR1;
          end else if (ack_sync) begin
            req <= 1'b0;
            if (ack_error) begin
              state <= ST_ERROR1;
            end else begin
              state <= ST_IDLE;
            end
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // Payload registers have no reset and load only while req is low, so a
  // fabric reset can never change them under a copy in the core.
  always_ff @(posedge clk) begin
    if (accept) begin
      req_address <= ahb_haddr[11:2];
      req_write <= ahb_hwrite;
    end

    if (state == ST_CORE_START && !rst) begin
      req_wdata <= ahb_hwdata;
    end

    if (state == ST_CORE_WAIT && ready_sync && ack_sync && !rst) begin
      core_rdata <= ack_rdata;
    end
  end

  // staging buffer and table index
  logic take_result;

  assign take_result = (state == ST_CORE_WAIT) & ready_sync & ack_sync & ~ack_error & ~rst;

  always_ff @(posedge clk) begin
    if (fabric_write && !rst) begin
      for (int word = 0; word < 8; word++) begin
        if (req_address == ADDR_DATA0 + 10'(word)) begin
          data[word] <= ahb_hwdata;
        end
      end
      if (req_address == ADDR_TABLE_INDEX) begin
        table_row <= ahb_hwdata[8:0];
        table_select <= ahb_hwdata[13:12];
      end
    end

    if (take_result && load_all) begin
      data <= ack_data;
    end

    // a probe keeps the key in DATA0-DATA5
    if (take_result && load_probe) begin
      data[6] <= ack_data[223:192];
      data[7] <= ack_data[255:224];
    end
  end

  assign req_data = data;
  assign req_row = table_row;
  assign req_table = table_select;

  // read data
  // Fabric read data is selected from the address phase and registered, so
  // the data phase drives the pins straight from flops. A write in the data
  // phase of the transfer before lands at the same edge, so its data is
  // taken from the bus.
  logic [31:0] fabric_rdata;
  logic [31:0] fabric_rdata_next;
  logic fabric_read;
  logic [9:0] read_address;

  assign read_address = ahb_haddr[11:2];

  always_comb begin
    fabric_rdata_next = '0;
    if (read_address == ADDR_ID) begin
      fabric_rdata_next = ID_VALUE;
    end
    if (read_address == ADDR_STATUS) begin
      fabric_rdata_next = {31'b0, ready_sync};
    end
    for (int word = 0; word < 8; word++) begin
      if (read_address == ADDR_DATA0 + 10'(word)) begin
        fabric_rdata_next = data[word];
        if (fabric_write && req_address == read_address) begin
          fabric_rdata_next = ahb_hwdata;
        end
      end
    end
    if (read_address == ADDR_TABLE_INDEX) begin
      fabric_rdata_next = {18'b0, table_select, 3'b0, table_row};
      if (fabric_write && req_address == read_address) begin
        fabric_rdata_next = {18'b0, ahb_hwdata[13:12], 3'b0, ahb_hwdata[8:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fabric_read <= 1'b0;
    end else if (accept) begin
      fabric_read <= fabric_space;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      fabric_rdata <= fabric_rdata_next;
    end
  end

  assign ahb_hrdata = fabric_read ? fabric_rdata : core_rdata;

endmodule
