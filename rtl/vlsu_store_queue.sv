// Store-data queue holding the address, index and data of requested store elements.
module vlsu_store_queue #(
  parameter int DEPTH = 16,
  parameter int MARK_REQUEST = 5    // request of each stream that can carry a mark
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic [4:0]                   limit,
  input  logic                         reserve,
  input  logic [12:0]                  reserve_addr,
  input  logic [5:0]                   reserve_index,
  input  logic                         reserve_mark,
  input  logic                         reserve_entry,
  input  logic                         fill,
  input  logic [63:0]                  fill_data,
  output logic                         fill_mark,
  output logic                         fill_entry,
  input  logic                         issue,
  output logic [12:0]                  head_addr,
  output logic [5:0]                   head_index,
  output logic [63:0]                  head_data,
  output logic [$clog2(DEPTH+1)-1:0]   filled,
  output logic                         request_room
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // POINTERS
  // One-hot pointers write the entries without a decoder and read them
  // through an AND-OR tree.
  logic [DEPTH-1:0] reserve_ptr;
  logic [DEPTH-1:0] fill_ptr;
  logic [DEPTH-1:0] issue_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_ptr <= DEPTH'(1);
      fill_ptr <= DEPTH'(1);
      issue_ptr <= DEPTH'(1);
    end else begin
      if (reserve)
        reserve_ptr <= {reserve_ptr[DEPTH-2:0], reserve_ptr[DEPTH-1]};
      if (fill)
        fill_ptr <= {fill_ptr[DEPTH-2:0], fill_ptr[DEPTH-1]};
      if (issue)
        issue_ptr <= {issue_ptr[DEPTH-2:0], issue_ptr[DEPTH-1]};
    end
  end

  // COUNTS
  // request_room is registered so that a store request only waits for
  // registered state. A fill comes from the lane input registers and lands one
  // cycle after its transfer, so a request at the limit waits one cycle longer
  // than the lane's count alone would need. The request itself arrives late in
  // the cycle and only selects between compares made without it.
  logic [COUNT_WIDTH-1:0] unanswered;
  logic [COUNT_WIDTH-1:0] used;
  logic [COUNT_WIDTH-1:0] kept_unanswered;
  logic [COUNT_WIDTH-1:0] kept_used;
  logic                   room_without_request;
  logic                   room_after_request;

  assign kept_unanswered = unanswered - COUNT_WIDTH'(fill);
  assign kept_used = used - COUNT_WIDTH'(issue);
  assign room_without_request = (6'(kept_unanswered) < 6'(limit)) && (kept_used != COUNT_WIDTH'(DEPTH));
  assign room_after_request = (6'(kept_unanswered) + 6'd1 < 6'(limit)) && (kept_used != COUNT_WIDTH'(DEPTH - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
      unanswered <= '0;
      used <= '0;
      request_room <= 1'b0;
    end else begin
      filled <= filled + COUNT_WIDTH'(fill) - COUNT_WIDTH'(issue);
      unanswered <= kept_unanswered + COUNT_WIDTH'(reserve);
      used <= kept_used + COUNT_WIDTH'(reserve);
      request_room <= reserve ? room_after_request : room_without_request;
    end
  end

  // MARKED ENTRIES
  // A mark and fill select are kept only where a mark can land, and read as 0 elsewhere.
  // The port counts requests modulo 64 from reset, where the pointers restart too, so the
  // marked request of every stream lands in entry (64k + MARK_REQUEST) mod DEPTH.
  function automatic logic [DEPTH-1:0] marked_entries();
    logic [DEPTH-1:0] reached;
    reached = '0;
    for (int k = 0; k < DEPTH; k++)
      reached[(k * 64 + MARK_REQUEST) % DEPTH] = 1'b1;
    return reached;
  endfunction

  localparam logic [DEPTH-1:0] MARKED = marked_entries();

  // ENTRIES
  logic [12:0] addr [DEPTH];
  logic [5:0]  index [DEPTH];
  logic [DEPTH-1:0] mark;
  logic [DEPTH-1:0] entry;
  logic [63:0] data [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic data_clk;

    always_ff @(posedge clk) begin
      if (reserve && reserve_ptr[i]) begin
        addr[i] <= reserve_addr;
        index[i] <= reserve_index;
      end
    end

    if (MARKED[i]) begin : g_mark
      logic ready_mark;
      logic fill_select;

      always_ff @(posedge clk) begin
        if (reserve && reserve_ptr[i]) begin
          ready_mark <= reserve_mark;
          fill_select <= reserve_entry;
        end
      end

      assign mark[i] = ready_mark;
      assign entry[i] = fill_select;
    end else begin : g_unmarked
      assign mark[i] = 1'b0;
      assign entry[i] = 1'b0;
    end

    vlsu_clock_gate u_data_gate (
      .clk         (clk),
      .enable      ((fill && fill_ptr[i]) || rst),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    logic [63:0] data_entry;

    always_ff @(posedge data_clk) begin
      data_entry <= fill_data;
    end

    assign data[i] = data_entry;
  end

  // READ
  always_comb begin
    head_addr = '0;
    head_index = '0;
    head_data = '0;
    fill_mark = 1'b0;
    fill_entry = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      head_addr = head_addr | (addr[i] & {13{issue_ptr[i]}});
      head_index = head_index | (index[i] & {6{issue_ptr[i]}});
      head_data = head_data | (data[i] & {64{issue_ptr[i]}});
      fill_mark = fill_mark | (mark[i] && fill_ptr[i]);
      fill_entry = fill_entry | (entry[i] && fill_ptr[i]);
    end
  end

  // INVARIANTS
  // From a random start no register is known before the first reset reaches rst at the
  // fourth edge. Verilator's $past reads zero for the first four edges, so each check
  // passes until then. The term sits in each assertion, not in the if, because synthesis
  // drops assertions but still elaborates the condition of the if.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!$past(1'b1, 4) || !reserve || (used != COUNT_WIDTH'(DEPTH)));
      assert (!$past(1'b1, 4) || !reserve || (6'(unanswered) < 6'(limit)));
      assert (!$past(1'b1, 4) || !fill || (unanswered != '0));
      assert (!$past(1'b1, 4) || !issue || (filled != '0));
    end
  end

endmodule
