// Symbol and configuration queue

module llr_sym_queue #(
  parameter int WIDTH = 38
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             ready
);

  // The head register is one of the 16 entries, so 15 are stored behind it.
  localparam int STORED_MAX = 15;
  localparam int READY_LIMIT = 8;

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] stored;
  logic [4:0] occupancy;
  logic [4:0] occupancy_next;

  logic take;
  logic load_head;

  // Write every beat into the store, so its clock gates never wait for the
  // pop decision. A beat that goes straight to an empty head still takes a
  // store entry, and the read pointer steps over it in the same cycle.
  assign take = !head_valid || pop;
  assign load_head = take && (stored != 4'd0 || push);

  // Store entries behind the head
  logic [WIDTH-1:0] entry [STORED_MAX];

  for (genvar index = 0; index < STORED_MAX; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    llr_clk_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == 4'(index)),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[index] = value;
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      stored <= 4'd0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == 4'(STORED_MAX - 1)) ? 4'd0 : write_pointer + 4'd1;
      if (load_head)
        read_pointer <= (read_pointer == 4'(STORED_MAX - 1)) ? 4'd0 : read_pointer + 4'd1;
      stored <= stored + {3'd0, push} - {3'd0, load_head};
    end
  end

  // Refill the head
  logic head_clk;

  llr_clk_gate u_head_gate (
    .clk       (clk),
    .enable    (take),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= (stored != 4'd0) ? entry[read_pointer] : push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else if (take)
      head_valid <= load_head;
  end

  // Offer credit while at least 8 entries are free
  assign occupancy_next = occupancy + {4'd0, push} - {4'd0, pop && head_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 5'd0;
      ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      ready <= occupancy_next <= 5'(READY_LIMIT);
    end
  end

endmodule
