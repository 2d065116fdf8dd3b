// Ubrique-LLR top level

module llr_top (
  input  logic         sym0_valid,
  output logic         sym0_ready,
  input  logic [15:0]  sym0_i,
  input  logic [15:0]  sym0_q,
  input  logic [3:0]   sym0_code,
  input  logic [1:0]   sym0_tag,
  input  logic         sym1_valid,
  output logic         sym1_ready,
  input  logic [15:0]  sym1_i,
  input  logic [15:0]  sym1_q,
  input  logic [3:0]   sym1_code,
  input  logic [1:0]   sym1_tag,
  input  logic         sym2_valid,
  output logic         sym2_ready,
  input  logic [15:0]  sym2_i,
  input  logic [15:0]  sym2_q,
  input  logic [3:0]   sym2_code,
  input  logic [1:0]   sym2_tag,
  input  logic         sym3_valid,
  output logic         sym3_ready,
  input  logic [15:0]  sym3_i,
  input  logic [15:0]  sym3_q,
  input  logic [3:0]   sym3_code,
  input  logic [1:0]   sym3_tag,

  input  logic         harq_in_tvalid,
  output logic         harq_in_tready,
  // Stored bits 255:240 carry nothing
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0] harq_in_tdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         harq_in_tlast,
  input  logic [10:0]  harq_in_tuser,
  output logic         harq_out_tvalid,
  input  logic         harq_out_tready,
  output logic [255:0] harq_out_tdata,
  output logic         harq_out_tlast,
  output logic [12:0]  harq_out_tuser,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 0 to 3 belong to the top and are stitched after placement.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out
);

  // Must equal the default LANES of llr_carrier.
  localparam int LANES = 1;

  // Register stages per carrier, carrier 0 in the low bits:
  //   SYM_STAGES    spine stages each way on sym_, cfg_ and sym_ready, beyond the parser's own
  //   GRANT_STAGES  stages after the grant register
  //   LLR_STAGES    top-side stages on llr_ and llr_request, the boundary register included
  //   RESET_STAGES  reset stages after the synchronizer
  // Carriers 2 and 3 sit in the middle column, so their symbol path gets a spine stage each
  // way. Carriers 0 and 1 are far from the packer and the east column, so llr_ and the grant
  // get one more stage there.
  localparam logic [7:0] SYM_STAGES   = {2'd1, 2'd1, 2'd0, 2'd0};
  localparam logic [7:0] GRANT_STAGES = {2'd0, 2'd0, 2'd1, 2'd1};
  localparam logic [7:0] LLR_STAGES   = {2'd1, 2'd1, 2'd2, 2'd2};
  localparam logic [7:0] RESET_STAGES = {2'd2, 2'd2, 2'd2, 2'd2};

  logic                     rst_n_sync;
  logic                     rst_n_top;

  logic [3:0]               west_valid;
  logic [3:0]               west_ready;
  logic [3:0][15:0]         west_i;
  logic [3:0][15:0]         west_q;
  logic [3:0][3:0]          west_code;
  logic [3:0][1:0]          west_tag;

  logic [3:0]               part_rst_n;
  logic [3:0]               part_sym_valid;
  logic [3:0]               part_sym_first;
  logic [3:0][3:0]          part_sym_code;
  logic [3:0][15:0]         part_sym_i;
  logic [3:0][15:0]         part_sym_q;
  logic [3:0]               part_cfg_valid;
  logic [3:0][3:0]          part_cfg_codes;
  logic [3:0]               part_cfg_retx;
  logic [3:0][7:0]          part_cfg_scale;
  logic [3:0][3:0]          part_cfg_clip;
  logic [3:0]               part_sym_ready;
  logic [3:0]               part_cfg_grant;
  logic [3:0]               part_llr_request;
  logic [3:0]               part_llr_valid;
  logic [3:0]               part_llr_first;
  logic [3:0]               part_llr_last;
  logic [3:0][30*LANES-1:0] part_llr_data;
  logic [3:0][3:0]          part_llr_codes;
  logic [3:0]               part_llr_retx;
  logic [3:0]               part_llr_error;
  logic [3:0][3:0]          part_llr_window;
  logic [3:0][3:0]          part_llr_tti;

  logic [3:0]               request;
  logic [3:0]               grant;
  logic [3:0]               llr_valid;
  logic [3:0]               llr_first;
  logic [3:0]               llr_last;
  logic [3:0][30*LANES-1:0] llr_data;
  logic [3:0][3:0]          llr_codes;
  logic [3:0]               llr_retx;
  logic [3:0]               llr_error;
  logic [3:0][3:0]          llr_window;
  logic [3:0][3:0]          llr_tti;

  logic                     write_valid;
  logic [7:0]               write_addr;
  logic [239:0]             write_data;
  logic                     write_last;
  logic [1:0]               write_carrier;
  logic                     write_bank;

  logic                     drain_busy;
  logic                     drain_start;
  logic [3:0]               drain_mask;
  logic [3:0][3:0]          read_codes;
  logic [3:0]               read_retx;
  logic [3:0]               read_error;
  logic [3:0][3:0]          read_window;
  logic [3:0][3:0]          read_tti;
  logic                     read_valid;
  logic                     read_bank;
  logic [7:0]               read_addr;

  logic [1:0]               bank_ce;
  logic [1:0]               bank_we;
  logic [1:0][7:0]          bank_addr;
  // Bits 255:240 of every word are written as zero and never read.
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0]             bank0_rdata;
  logic [255:0]             bank1_rdata;
  // verilator lint_on UNUSEDSIGNAL

  logic                     head_valid;
  logic                     head_header;
  logic                     head_last;
  logic [11:0]              head_user;
  logic [239:0]             head_data;
  logic                     pop;
  logic [239:0]             out_data;

  // Synchronize the reset once
  llr_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // A single stage keeps the port handshakes low from the second edge of reset.
  llr_reset_pipe #(
    .STAGES (1)
  ) u_reset_top (
    .clk       (clk),
    .rst_n_in  (rst_n_sync),
    .test_mode (test_mode),
    .rst_n_out (rst_n_top)
  );

  // Gather the west ports
  assign west_valid = {sym3_valid, sym2_valid, sym1_valid, sym0_valid};
  assign west_i     = {sym3_i, sym2_i, sym1_i, sym0_i};
  assign west_q     = {sym3_q, sym2_q, sym1_q, sym0_q};
  assign west_code  = {sym3_code, sym2_code, sym1_code, sym0_code};
  assign west_tag   = {sym3_tag, sym2_tag, sym1_tag, sym0_tag};
  assign sym0_ready = west_ready[0];
  assign sym1_ready = west_ready[1];
  assign sym2_ready = west_ready[2];
  assign sym3_ready = west_ready[3];

  // Connect each carrier's parser and stages
  for (genvar c = 0; c < 4; c++) begin : g_carrier
    logic        sym_valid;
    logic        sym_first;
    logic [3:0]  sym_code;
    logic [15:0] sym_i;
    logic [15:0] sym_q;
    logic        cfg_valid;
    logic        sym_ready;

    llr_reset_pipe #(
      .STAGES (int'(RESET_STAGES[2*c +: 2]))
    ) u_reset (
      .clk       (clk),
      .rst_n_in  (rst_n_sync),
      .test_mode (test_mode),
      .rst_n_out (part_rst_n[c])
    );

    llr_parser u_parser (
      .clk             (clk),
      .rst_n           (rst_n_top),
      .west_valid      (west_valid[c]),
      .west_ready      (west_ready[c]),
      .west_i          (west_i[c]),
      .west_q          (west_q[c]),
      .west_code       (west_code[c]),
      .west_tag        (west_tag[c]),
      .partition_ready (sym_ready),
      .sym_valid       (sym_valid),
      .sym_first       (sym_first),
      .sym_code        (sym_code),
      .sym_i           (sym_i),
      .sym_q           (sym_q),
      .cfg_valid       (cfg_valid)
    );

    llr_pipe #(
      .WIDTH  (2),
      .STAGES (int'(SYM_STAGES[2*c +: 2])),
      .RESET  (1'b1)
    ) u_sym_control (
      .clk   (clk),
      .rst_n (rst_n_top),
      .in    ({cfg_valid, sym_valid}),
      .out   ({part_cfg_valid[c], part_sym_valid[c]})
    );

    llr_pipe #(
      .WIDTH  (37),
      .STAGES (int'(SYM_STAGES[2*c +: 2]))
    ) u_sym_data (
      .clk   (clk),
      .rst_n (rst_n_top),
      .in    ({sym_first, sym_code, sym_q, sym_i}),
      .out   ({part_sym_first[c], part_sym_code[c], part_sym_q[c], part_sym_i[c]})
    );

    // Drive the configuration fields from the sample registers, which carry them on a cfg_valid beat.
    assign part_cfg_codes[c] = part_sym_i[c][3:0];
    assign part_cfg_retx[c]  = part_sym_i[c][4];
    assign part_cfg_scale[c] = part_sym_q[c][7:0];
    assign part_cfg_clip[c]  = part_sym_q[c][11:8];

    llr_pipe #(
      .WIDTH  (1),
      .STAGES (int'(SYM_STAGES[2*c +: 2])),
      .RESET  (1'b1)
    ) u_sym_ready (
      .clk   (clk),
      .rst_n (rst_n_top),
      .in    (part_sym_ready[c]),
      .out   (sym_ready)
    );

    llr_pipe #(
      .WIDTH  (1),
      .STAGES (int'(GRANT_STAGES[2*c +: 2])),
      .RESET  (1'b1)
    ) u_grant (
      .clk   (clk),
      .rst_n (rst_n_top),
      .in    (grant[c]),
      .out   (part_cfg_grant[c])
    );

    llr_pipe #(
      .WIDTH  (4),
      .STAGES (int'(LLR_STAGES[2*c +: 2])),
      .RESET  (1'b1)
    ) u_llr_control (
      .clk   (clk),
      .rst_n (rst_n_top),
      .in    ({part_llr_request[c], part_llr_last[c], part_llr_first[c], part_llr_valid[c]}),
      .out   ({request[c], llr_last[c], llr_first[c], llr_valid[c]})
    );

    llr_pipe #(
      .WIDTH  (30 * LANES + 14),
      .STAGES (int'(LLR_STAGES[2*c +: 2]))
    ) u_llr_data (
      .clk   (clk),
      .rst_n (rst_n_top),
      .in    ({part_llr_tti[c], part_llr_window[c], part_llr_error[c], part_llr_retx[c],
               part_llr_codes[c], part_llr_data[c]}),
      .out   ({llr_tti[c], llr_window[c], llr_error[c], llr_retx[c], llr_codes[c], llr_data[c]})
    );
  end

  // Place the four partitions
  llr_carrier u_carrier0 (
    .clk         (clk),
    .rst_n       (part_rst_n[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .sym_valid   (part_sym_valid[0]),
    .sym_first   (part_sym_first[0]),
    .sym_code    (part_sym_code[0]),
    .sym_i       (part_sym_i[0]),
    .sym_q       (part_sym_q[0]),
    .cfg_valid   (part_cfg_valid[0]),
    .cfg_codes   (part_cfg_codes[0]),
    .cfg_retx    (part_cfg_retx[0]),
    .cfg_scale   (part_cfg_scale[0]),
    .cfg_clip    (part_cfg_clip[0]),
    .sym_ready   (part_sym_ready[0]),
    .cfg_grant   (part_cfg_grant[0]),
    .llr_request (part_llr_request[0]),
    .llr_valid   (part_llr_valid[0]),
    .llr_first   (part_llr_first[0]),
    .llr_last    (part_llr_last[0]),
    .llr_data    (part_llr_data[0]),
    .llr_codes   (part_llr_codes[0]),
    .llr_retx    (part_llr_retx[0]),
    .llr_error   (part_llr_error[0]),
    .llr_window  (part_llr_window[0]),
    .llr_tti     (part_llr_tti[0])
  );

  llr_carrier u_carrier1 (
    .clk         (clk),
    .rst_n       (part_rst_n[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .sym_valid   (part_sym_valid[1]),
    .sym_first   (part_sym_first[1]),
    .sym_code    (part_sym_code[1]),
    .sym_i       (part_sym_i[1]),
    .sym_q       (part_sym_q[1]),
    .cfg_valid   (part_cfg_valid[1]),
    .cfg_codes   (part_cfg_codes[1]),
    .cfg_retx    (part_cfg_retx[1]),
    .cfg_scale   (part_cfg_scale[1]),
    .cfg_clip    (part_cfg_clip[1]),
    .sym_ready   (part_sym_ready[1]),
    .cfg_grant   (part_cfg_grant[1]),
    .llr_request (part_llr_request[1]),
    .llr_valid   (part_llr_valid[1]),
    .llr_first   (part_llr_first[1]),
    .llr_last    (part_llr_last[1]),
    .llr_data    (part_llr_data[1]),
    .llr_codes   (part_llr_codes[1]),
    .llr_retx    (part_llr_retx[1]),
    .llr_error   (part_llr_error[1]),
    .llr_window  (part_llr_window[1]),
    .llr_tti     (part_llr_tti[1])
  );

  llr_carrier u_carrier2 (
    .clk         (clk),
    .rst_n       (part_rst_n[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .sym_valid   (part_sym_valid[2]),
    .sym_first   (part_sym_first[2]),
    .sym_code    (part_sym_code[2]),
    .sym_i       (part_sym_i[2]),
    .sym_q       (part_sym_q[2]),
    .cfg_valid   (part_cfg_valid[2]),
    .cfg_codes   (part_cfg_codes[2]),
    .cfg_retx    (part_cfg_retx[2]),
    .cfg_scale   (part_cfg_scale[2]),
    .cfg_clip    (part_cfg_clip[2]),
    .sym_ready   (part_sym_ready[2]),
    .cfg_grant   (part_cfg_grant[2]),
    .llr_request (part_llr_request[2]),
    .llr_valid   (part_llr_valid[2]),
    .llr_first   (part_llr_first[2]),
    .llr_last    (part_llr_last[2]),
    .llr_data    (part_llr_data[2]),
    .llr_codes   (part_llr_codes[2]),
    .llr_retx    (part_llr_retx[2]),
    .llr_error   (part_llr_error[2]),
    .llr_window  (part_llr_window[2]),
    .llr_tti     (part_llr_tti[2])
  );

  llr_carrier u_carrier3 (
    .clk         (clk),
    .rst_n       (part_rst_n[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16]),
    .sym_valid   (part_sym_valid[3]),
    .sym_first   (part_sym_first[3]),
    .sym_code    (part_sym_code[3]),
    .sym_i       (part_sym_i[3]),
    .sym_q       (part_sym_q[3]),
    .cfg_valid   (part_cfg_valid[3]),
    .cfg_codes   (part_cfg_codes[3]),
    .cfg_retx    (part_cfg_retx[3]),
    .cfg_scale   (part_cfg_scale[3]),
    .cfg_clip    (part_cfg_clip[3]),
    .sym_ready   (part_sym_ready[3]),
    .cfg_grant   (part_cfg_grant[3]),
    .llr_request (part_llr_request[3]),
    .llr_valid   (part_llr_valid[3]),
    .llr_first   (part_llr_first[3]),
    .llr_last    (part_llr_last[3]),
    .llr_data    (part_llr_data[3]),
    .llr_codes   (part_llr_codes[3]),
    .llr_retx    (part_llr_retx[3]),
    .llr_error   (part_llr_error[3]),
    .llr_window  (part_llr_window[3]),
    .llr_tti     (part_llr_tti[3])
  );

  // The top's own chains are stitched by the flow after placement.
  assign scan_out[3:0] = 4'd0;

  // Pack LLR beats into words
  llr_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk           (clk),
    .rst_n         (rst_n_top),
    .scan_en       (scan_en),
    .llr_valid     (llr_valid),
    .llr_last      (llr_last),
    .llr_data      (llr_data),
    .write_valid   (write_valid),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_last    (write_last),
    .write_carrier (write_carrier)
  );

  // Control the two banks
  llr_bank_ctrl u_bank_ctrl (
    .clk           (clk),
    .rst_n         (rst_n_top),
    .request       (request),
    .grant         (grant),
    .first_valid   (llr_valid & llr_first),
    .first_codes   (llr_codes),
    .first_retx    (llr_retx),
    .first_error   (llr_error),
    .first_window  (llr_window),
    .first_tti     (llr_tti),
    .write_valid   (write_valid),
    .write_addr    (write_addr),
    .write_last    (write_last),
    .write_carrier (write_carrier),
    .drain_busy    (drain_busy),
    .drain_start   (drain_start),
    .drain_mask    (drain_mask),
    .read_codes    (read_codes),
    .read_retx     (read_retx),
    .read_error    (read_error),
    .read_window   (read_window),
    .read_tti      (read_tti),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_addr     (read_addr),
    .write_bank    (write_bank),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr)
  );

  llr_sram_256x256 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata ({16'd0, write_data}),
    .rdata (bank0_rdata)
  );

  llr_sram_256x256 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata ({16'd0, write_data}),
    .rdata (bank1_rdata)
  );

  // Prefetch the read bank
  llr_drain u_drain (
    .clk           (clk),
    .rst_n         (rst_n_top),
    .scan_en       (scan_en),
    .start         (drain_start),
    .start_mask    (drain_mask),
    .window_codes  (read_codes),
    .window_retx   (read_retx),
    .window_error  (read_error),
    .window_number (read_window),
    .window_tti    (read_tti),
    .write_bank    (write_bank),
    .busy          (drain_busy),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_addr     (read_addr),
    .bank0_rdata   (bank0_rdata[239:0]),
    .bank1_rdata   (bank1_rdata[239:0]),
    .head_valid    (head_valid),
    .head_header   (head_header),
    .head_last     (head_last),
    .head_user     (head_user),
    .head_data     (head_data),
    .pop           (pop)
  );

  // Combine with the stored soft bits
  llr_combiner u_combiner (
    .clk             (clk),
    .rst_n           (rst_n_top),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_header     (head_header),
    .head_last       (head_last),
    .head_user       (head_user),
    .head_data       (head_data),
    .pop             (pop),
    .harq_in_tvalid  (harq_in_tvalid),
    .harq_in_tready  (harq_in_tready),
    .harq_in_tdata   (harq_in_tdata[239:0]),
    .harq_in_tlast   (harq_in_tlast),
    .harq_in_tuser   (harq_in_tuser),
    .harq_out_tvalid (harq_out_tvalid),
    .harq_out_tready (harq_out_tready),
    .harq_out_tdata  (out_data),
    .harq_out_tlast  (harq_out_tlast),
    .harq_out_tuser  (harq_out_tuser)
  );

  assign harq_out_tdata = {16'd0, out_data};

endmodule
