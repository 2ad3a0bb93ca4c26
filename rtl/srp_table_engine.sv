// ------------------------------------------------------------------------------
// srp_table_engine.sv : table reads, writes and fills in empty slots
// ------------------------------------------------------------------------------

module srp_table_engine
  import srp_pkg::*;
#(
  parameter int NUM_WAYS = 4
) (
  input  logic                        region_clk,
  input  logic                        rst_n,
  input  logic                        reset_hold,
  input  logic                        scan_en,
  output logic                        active,

  // Command, held until done
  input  logic                        table_start,
  input  logic [1:0]                  table_op,
  input  logic                        table_raw,
  input  logic [2:0]                  table_sel,
  input  logic [7:0]                  table_index,
  input  logic [127:0]                table_wdata,
  output logic                        table_done,
  output logic                        table_last_write,
  output logic [127:0]                table_rdata,

  // Slots
  output logic                        way_request,
  output logic                        behavior_request,
  input  logic                        way_grant,
  input  logic                        behavior_grant,
  output logic                        hold,

  // Access
  output logic                        access_write,
  output logic [7:0]                  access_index,
  output logic [127:0]                way_wdata,
  input  logic [NUM_WAYS-1:0] [127:0] way_rdata,
  input  logic [127:0]                behavior_rdata
);

  localparam logic [1:0] OP_READ      = 2'd0;
  localparam logic [1:0] OP_FILL      = 2'd2;
  localparam logic [2:0] SEL_BEHAVIOR = 3'd7;
  localparam int         WAIT_LIMIT   = 16;

  // ------------------------------------------------------------------------------
  // Access state
  // ------------------------------------------------------------------------------

  logic       busy;
  logic       grant;
  logic       last;
  logic [7:0] fill_index;
  logic [4:0] waiting;
  logic       control_enable;
  logic       control_clk;

  assign way_request      = busy & (table_sel != SEL_BEHAVIOR);
  assign behavior_request = busy & (table_sel == SEL_BEHAVIOR);
  assign grant            = way_grant | behavior_grant;
  assign last             = (table_op != OP_FILL) | (fill_index == 8'd255);
  assign hold             = waiting == 5'(WAIT_LIMIT);
  assign control_enable   = table_start | busy | table_done;

  srp_clock_gate u_gate_control (
    .clk         (region_clk),
    .enable      (control_enable | reset_hold),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // The wait count restarts with every write of a fill, so admission is
  // slowed for one write at a time.
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      table_done <= 1'b0;
      fill_index <= '0;
      waiting    <= '0;
    end else begin
      table_done <= grant & last;
      if (table_start) begin
        busy       <= 1'b1;
        fill_index <= '0;
        waiting    <= '0;
      end else if (grant) begin
        busy       <= ~last;
        fill_index <= fill_index + 8'd1;
        waiting    <= '0;
      end else if (busy && !hold) begin
        waiting <= waiting + 5'd1;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Data
  // ------------------------------------------------------------------------------

  logic [127:0] encoded;

  srp_secded_encode u_encode (
    .data (table_wdata[DATA_BITS-1:0]),
    .word (encoded)
  );

  assign access_write = table_op != OP_READ;

  // The macro takes the last write of the access at this edge, even when the
  // core enters reset at the same edge.
  assign table_last_write = grant & last & access_write;
  assign access_index = (table_op == OP_FILL) ? fill_index : table_index;
  assign way_wdata    = table_raw ? table_wdata : encoded;

  // The macro output is valid in the cycle after the read, which is when
  // table_done is high.
  always_comb begin
    table_rdata = behavior_rdata;
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (table_sel == 3'(w)) begin
        table_rdata = way_rdata[w];
      end
    end
  end

  assign active = control_enable;

endmodule
