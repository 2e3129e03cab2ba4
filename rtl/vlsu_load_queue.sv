// Load-return queue holding read data that the lane has no credit for yet.
module vlsu_load_queue #(
  parameter int DEPTH = 16
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         push,
  input  logic [63:0]                  push_data,
  input  logic [5:0]                   push_tag,
  input  logic                         pop,
  output logic [63:0]                  head_data,
  output logic [5:0]                   head_tag,
  output logic                         empty,
  output logic                         full,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // POINTERS
  logic [DEPTH-1:0] write_ptr;
  logic [DEPTH-1:0] read_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= DEPTH'(1);
      read_ptr <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push)
        write_ptr <= {write_ptr[DEPTH-2:0], write_ptr[DEPTH-1]};
      if (pop)
        read_ptr <= {read_ptr[DEPTH-2:0], read_ptr[DEPTH-1]};
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  assign empty = count == '0;
  assign full = count == COUNT_WIDTH'(DEPTH);

  // ENTRIES
  logic [63:0] data [DEPTH];
  logic [5:0]  tag [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    vlsu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push && write_ptr[i]) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [63:0] data_entry;
    logic [5:0]  tag_entry;

    always_ff @(posedge entry_clk) begin
      data_entry <= push_data;
      tag_entry <= push_tag;
    end

    assign data[i] = data_entry;
    assign tag[i] = tag_entry;
  end

  // READ
  always_comb begin
    head_data = '0;
    head_tag = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (data[i] & {64{read_ptr[i]}});
      head_tag = head_tag | (tag[i] & {6{read_ptr[i]}});
    end
  end

  // INVARIANTS
  // From a random start no register is known before the first reset reaches rst at the
  // fourth edge. Verilator's $past reads zero for the first four edges, so each check
  // passes until then. The term sits in each assertion, not in the if, because synthesis
  // drops assertions but still elaborates the condition of the if.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!$past(1'b1, 4) || !push || (!full || pop));
      assert (!$past(1'b1, 4) || !pop || !empty);
    end
  end

endmodule
