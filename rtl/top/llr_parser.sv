// Symbol stream parser

module llr_parser (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        west_valid,
  output logic        west_ready,
  input  logic [15:0] west_i,
  input  logic [15:0] west_q,
  input  logic [3:0]  west_code,
  input  logic [1:0]  west_tag,

  input  logic        partition_ready,
  output logic        sym_valid,
  output logic        sym_first,
  output logic [3:0]  sym_code,
  output logic [15:0] sym_i,
  output logic [15:0] sym_q,
  output logic        cfg_valid
);

  localparam logic [1:0] TAG_DATA     = 2'd0;
  localparam logic [1:0] TAG_START    = 2'd1;
  localparam logic [1:0] TAG_CONFIG   = 2'd2;
  localparam logic [1:0] TAG_RESERVED = 2'd3;

  logic        head_valid;
  logic        head_ready;
  logic [15:0] head_i;
  logic [15:0] head_q;
  logic [3:0]  head_code;
  logic [1:0]  head_tag;
  logic        ready_copy;
  logic        reserved;
  logic        send;

  // Register the west port
  llr_skid #(
    .WIDTH (38)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (west_valid),
    .in_ready  (west_ready),
    .in_data   ({west_tag, west_code, west_q, west_i}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  ({head_tag, head_code, head_q, head_i}),
    .mark      (1'b0)
  );

  // Copy the partition's ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_copy <= 1'b0;
    end else begin
      ready_copy <= partition_ready;
    end
  end

  // Send in turn, and drop reserved beats in the same slot
  assign reserved   = head_tag == TAG_RESERVED;
  assign send       = head_valid & ready_copy & ~reserved;
  assign head_ready = ready_copy;

  // Register the partition side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      sym_valid <= send & (head_tag == TAG_DATA | head_tag == TAG_START);
      cfg_valid <= send & (head_tag == TAG_CONFIG);
    end
  end

  always_ff @(posedge clk) begin
    sym_first <= head_tag == TAG_START;
    sym_code  <= head_code;
    sym_i     <= head_i;
    sym_q     <= head_q;
  end

endmodule
