// Pair of address generators walking the first and partner elements of each sequence.
module vlsu_addr_gen (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic        load_entry,
  input  logic        load_store,
  input  logic        load_arb,
  input  logic [12:0] load_first_start,
  input  logic [12:0] load_partner_start,
  input  logic [12:0] load_step_increment,
  input  logic [12:0] load_block_increment,
  input  logic [12:0] load_wrap_increment,
  input  logic [5:0]  load_first_index,
  input  logic [5:0]  load_block,
  output logic        busy,
  output logic        seq_entry,
  output logic        seq_store,
  output logic        seq_arb,
  output logic        seq_last,
  output logic [12:0] seq_first_addr,
  output logic [5:0]  seq_first_index,
  output logic [12:0] seq_partner_addr,
  output logic [5:0]  seq_partner_index,
  input  logic        seq_accept
);

  // STREAM STATE
  logic        entry;
  logic        store;
  logic        arb;
  logic [12:0] step_increment;
  logic [12:0] block_increment;
  logic [12:0] wrap_increment;
  logic [5:0]  block;           // h, the distance between partners
  logic [4:0]  block_mask;
  logic [4:0]  wrap_sequence;
  logic [4:0]  sequence_number;
  logic [5:0]  first_index;
  logic [12:0] first_addr;
  logic [12:0] partner_addr;
  logic [12:0] increment;       // applied at the next advance
  logic [5:0]  index_increment;

  // NEXT INCREMENT
  // The increment is chosen one sequence ahead so that an advance is a plain
  // add. Blocks of h sequences advance by S, the step to the next block is
  // (h + 1)S, and because the rotation r is a multiple of 2h, k wraps past 63
  // only at the block step into sequence 32 - r/2.
  logic [4:0]  load_mask;
  logic [4:0]  load_wrap_sequence;
  logic [4:0]  next_sequence;
  logic        load_block_end;
  logic        load_wrap;
  logic        next_block_end;
  logic        next_wrap;

  assign load_mask = load_block[4:0] - 5'd1;
  assign load_wrap_sequence = 5'd31 - load_first_index[5:1];
  assign load_block_end = load_mask == 5'd0;
  assign load_wrap = load_block_end && (load_wrap_sequence == 5'd0);

  assign next_sequence = sequence_number + 5'd1;
  assign next_block_end = (next_sequence & block_mask) == block_mask;
  assign next_wrap = next_block_end && (next_sequence == wrap_sequence);

  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else if (load)
      busy <= 1'b1;
    else if (seq_accept && seq_last)
      busy <= 1'b0;
  end

  // The index registers are reset, although a load writes each of them before its first
  // use: in the netlist the load select shares gates with the index adder, so that the
  // unknown value of a register never written would reach the loaded index in a
  // four-state simulation, which must show no unknown control output after reset (the
  // specification, section Reset).
  always_ff @(posedge clk) begin
    if (rst) begin
      block <= 6'd0;
      block_mask <= 5'd0;
      sequence_number <= 5'd0;
      first_index <= 6'd0;
      index_increment <= 6'd0;
    end else if (load) begin
      block <= load_block;
      block_mask <= load_mask;
      sequence_number <= 5'd0;
      first_index <= load_first_index;
      index_increment <= load_block_end ? load_block + 6'd1 : 6'd1;
    end else if (seq_accept) begin
      sequence_number <= next_sequence;
      first_index <= first_index + index_increment;
      index_increment <= next_block_end ? block + 6'd1 : 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      entry <= load_entry;
      store <= load_store;
      arb <= load_arb;
      step_increment <= load_step_increment;
      block_increment <= load_block_increment;
      wrap_increment <= load_wrap_increment;
      wrap_sequence <= load_wrap_sequence;
      first_addr <= load_first_start;
      partner_addr <= load_partner_start;
      increment <= load_wrap ? load_wrap_increment : (load_block_end ? load_block_increment : load_step_increment);
    end else if (seq_accept) begin
      first_addr <= first_addr + increment;
      partner_addr <= partner_addr + increment;
      increment <= next_wrap ? wrap_increment : (next_block_end ? block_increment : step_increment);
    end
  end

  // SEQUENCE OUT
  assign seq_entry = entry;
  assign seq_store = store;
  assign seq_arb = arb;
  assign seq_last = sequence_number == 5'd31;
  assign seq_first_addr = first_addr;
  assign seq_first_index = first_index;
  assign seq_partner_addr = partner_addr;
  assign seq_partner_index = first_index | block;

  // INVARIANTS
  // From a random start no register is known before the first reset reaches rst at the
  // fourth edge. Verilator's $past reads zero for the first four edges, so each check
  // passes until then. The term sits in each assertion, not in the if, because synthesis
  // drops assertions but still elaborates the condition of the if.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!$past(1'b1, 4) || !load || !busy);
      assert (!$past(1'b1, 4) || !seq_accept || busy);
    end
  end

endmodule
