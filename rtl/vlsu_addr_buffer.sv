// Four-entry address buffer holding two sequences ahead of the issue point.
module vlsu_addr_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic        push_entry,
  input  logic        push_store,
  input  logic        push_arb,
  input  logic        push_last,
  input  logic [12:0] push_first_addr,
  input  logic [5:0]  push_first_index,
  input  logic [12:0] push_partner_addr,
  input  logic [5:0]  push_partner_index,
  output logic        room,
  input  logic        take,
  output logic        head_valid,
  output logic        head_entry,
  output logic        head_store,
  output logic        head_arb,
  output logic [12:0] head_addr,
  output logic [5:0]  head_index
);

  // SEQUENCE SLOTS
  // Slot 0 is the head. A slot is freed when both of its elements are taken.
  logic [1:0]  valid;
  logic        half;           // one element of the head sequence already taken
  logic [1:0]  entry;
  logic [1:0]  store;
  logic [1:0]  arb;
  logic [1:0]  last;
  logic [12:0] first_addr [2];
  logic [5:0]  first_index [2];
  logic [12:0] partner_addr [2];
  logic [5:0]  partner_index [2];

  logic pop;
  logic load_head;
  logic shift_head;
  logic load_second;

  assign room = !valid[1];
  assign pop = take && half;
  assign shift_head = pop && valid[1];
  assign load_head = push && (!valid[0] || pop);
  assign load_second = push && valid[0] && !pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 2'b00;
      half <= 1'b0;
    end else begin
      if (load_head || shift_head) begin
        valid[0] <= 1'b1;
        half <= 1'b0;
      end else if (pop) begin
        valid[0] <= 1'b0;
      end else if (take) begin
        half <= 1'b1;
      end

      if (load_second)
        valid[1] <= 1'b1;
      else if (pop)
        valid[1] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      entry[0] <= push_entry;
      store[0] <= push_store;
      arb[0] <= push_arb;
      last[0] <= push_last;
      first_addr[0] <= push_first_addr;
      first_index[0] <= push_first_index;
      partner_addr[0] <= push_partner_addr;
      partner_index[0] <= push_partner_index;
    end else if (shift_head) begin
      entry[0] <= entry[1];
      store[0] <= store[1];
      arb[0] <= arb[1];
      last[0] <= last[1];
      first_addr[0] <= first_addr[1];
      first_index[0] <= first_index[1];
      partner_addr[0] <= partner_addr[1];
      partner_index[0] <= partner_index[1];
    end
  end

  always_ff @(posedge clk) begin
    if (load_second) begin
      entry[1] <= push_entry;
      store[1] <= push_store;
      arb[1] <= push_arb;
      last[1] <= push_last;
      first_addr[1] <= push_first_addr;
      first_index[1] <= push_first_index;
      partner_addr[1] <= push_partner_addr;
      partner_index[1] <= push_partner_index;
    end
  end

  // ISSUE SELECT
  // Conflict-free streams take the element whose bank matches the head of the
  // bank order; arbitrated streams take them in element order.
  logic head_bank;
  logic pick_first;
  logic stream_end;

  assign stream_end = last[0] && half;

  vlsu_bank_order u_bank_order (
    .clk       (clk),
    .rst       (rst),
    .restart   (take && stream_end),
    .rotate    (take && !arb[0]),
    .head_bank (head_bank)
  );

  assign pick_first = arb[0] ? !half : (first_addr[0][5] == head_bank);

  assign head_valid = valid[0];
  assign head_entry = entry[0];
  assign head_store = store[0];
  assign head_arb = arb[0];
  assign head_addr = pick_first ? first_addr[0] : partner_addr[0];
  assign head_index = pick_first ? first_index[0] : partner_index[0];

  // INVARIANTS
  // From a random start no register is known before the first reset reaches rst at the
  // fourth edge. Verilator's $past reads zero for the first four edges, so each check
  // passes until then. The term sits in each assertion, not in the if, because synthesis
  // drops assertions but still elaborates the condition of the if.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!$past(1'b1, 4) || !take || valid[0]);
      assert (!$past(1'b1, 4) || !push || !valid[1]);
      assert (!$past(1'b1, 4) || !(take && !arb[0]) || (head_bank == half));
    end
  end

endmodule
