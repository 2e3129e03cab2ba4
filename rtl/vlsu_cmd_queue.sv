// Two-entry stream command queue of a port, with the start address pipeline.
module vlsu_cmd_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  port_id,
  input  logic        cmd_valid,
  input  logic        cmd_store,
  input  logic        cmd_arb,
  input  logic [12:0] cmd_base,
  input  logic [12:0] cmd_stride,
  output logic        gen_valid,
  output logic        gen_entry,
  output logic        gen_store,
  output logic        gen_arb,
  output logic [12:0] gen_first_start,
  output logic [12:0] gen_partner_start,
  output logic [12:0] gen_step_increment,
  output logic [12:0] gen_block_increment,
  output logic [12:0] gen_wrap_increment,
  output logic [5:0]  gen_first_index,
  output logic [5:0]  gen_block,
  input  logic        gen_take,
  output logic        issue_valid,
  output logic        issue_store,
  output logic        issue_arb,
  input  logic        issue_done,
  output logic        head_valid,
  output logic        head_entry,
  output logic        head_store,
  input  logic        retire,
  input  logic        first_data_set,
  input  logic        first_data_entry,
  output logic        ready_fire
);

  // ENTRIES
  logic [1:0]  valid;
  logic [1:0]  store;
  logic [1:0]  arb;
  logic [1:0]  setup_done;
  logic [1:0]  taken;
  logic [1:0]  issued;
  logic [1:0]  ready_sent;
  logic [1:0]  first_data_held;
  logic [12:0] step_increment [2];
  logic [12:0] block_increment [2];
  logic [12:0] wrap_increment [2];
  logic [12:0] first_start [2];
  logic [12:0] partner_start [2];
  logic [5:0]  first_index [2];
  logic [5:0]  block [2];

  logic write_ptr;
  logic head_ptr;
  logic gen_ptr;
  logic issue_ptr;

  // STRIDE FAMILY
  logic [2:0] cmd_family;

  always_comb begin
    if (cmd_stride[0])
      cmd_family = 3'd0;
    else if (cmd_stride[1])
      cmd_family = 3'd1;
    else if (cmd_stride[2])
      cmd_family = 3'd2;
    else if (cmd_stride[3])
      cmd_family = 3'd3;
    else if (cmd_stride[4])
      cmd_family = 3'd4;
    else
      cmd_family = 3'd5;
  end

  // READY ORDER
  // Ready pulses must reach the front end in stream order, so a load waits for
  // an earlier store that has not yet sent its own.
  logic [1:0] unsent;
  logic       head_fire;
  logic       next_fire;
  logic       new_fire;

  assign unsent = valid & ~ready_sent;
  assign head_fire = unsent[head_ptr] && (!store[head_ptr] || first_data_held[head_ptr]);
  assign next_fire = !unsent[head_ptr] && unsent[!head_ptr] && (!store[!head_ptr] || first_data_held[!head_ptr]);
  assign new_fire = cmd_valid && !cmd_store && !cmd_arb && (unsent == 2'b00);
  assign ready_fire = head_fire || next_fire || new_fire;

  // START ADDRESS, STAGE A
  // The start address B + (64p + r)S is split into B + 64pS and rS, where
  // r = q * 2^(6-x) and q is p shifted right by 3 - x, so rS is a sum of three
  // gated shifts of S. Each stage then holds at most one short adder.
  logic [2:0]  rotation_port;
  logic [2:0]  rotation_shift;
  logic [2:0]  block_shift;
  logic [2:0][12:0] rotation_term;
  logic [5:0]  rotation;

  always_comb begin
    case (cmd_family)
      3'd0: rotation_port = 3'd0;
      3'd1: rotation_port = {2'd0, port_id[2]};
      3'd2: rotation_port = {1'b0, port_id[2:1]};
      default: rotation_port = port_id;
    endcase
    if (cmd_arb)
      rotation_port = 3'd0;
  end

  assign rotation_shift = 3'd6 - cmd_family;
  assign block_shift = cmd_arb ? 3'd0 : 3'd5 - cmd_family;
  assign rotation = 6'({rotation_port, 6'd0} >> cmd_family);

  for (genvar i = 0; i < 3; i++) begin : g_rotation_term
    assign rotation_term[i] = rotation_port[i] ? cmd_stride << (4'(rotation_shift) + 4'(i)) : 13'd0;
  end

  logic        a_valid;
  logic        a_entry;
  logic [12:0] a_stride;
  logic [12:0] a_high;
  logic [2:0][12:0] a_rotation_term;
  logic [12:0] a_partner_offset;

  always_ff @(posedge clk) begin
    if (rst)
      a_valid <= 1'b0;
    else
      a_valid <= cmd_valid;
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      a_entry <= write_ptr;
      a_stride <= cmd_stride;
      a_high <= cmd_base + (port_id[0] ? cmd_stride << 6 : 13'd0) + (port_id[1] ? cmd_stride << 7 : 13'd0) + (port_id[2] ? cmd_stride << 8 : 13'd0);
      a_rotation_term <= rotation_term;
      a_partner_offset <= cmd_stride << block_shift;
    end
  end

  // START ADDRESS, STAGE B
  logic        b_valid;
  logic        b_entry;
  logic [12:0] b_high;
  logic [12:0] b_first_offset;
  logic [12:0] b_partner_offset;

  always_ff @(posedge clk) begin
    if (rst)
      b_valid <= 1'b0;
    else
      b_valid <= a_valid;
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_entry <= a_entry;
      b_high <= a_high;
      b_first_offset <= a_rotation_term[0] + a_rotation_term[1] + a_rotation_term[2];
      b_partner_offset <= a_rotation_term[0] + a_rotation_term[1] + a_rotation_term[2] + a_partner_offset;
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 2'b00;
      setup_done <= 2'b00;
      taken <= 2'b00;
      issued <= 2'b00;
      ready_sent <= 2'b00;
      first_data_held <= 2'b00;
      write_ptr <= 1'b0;
      head_ptr <= 1'b0;
      gen_ptr <= 1'b0;
      issue_ptr <= 1'b0;
    end else begin
      if (head_fire)
        ready_sent[head_ptr] <= 1'b1;
      if (next_fire)
        ready_sent[!head_ptr] <= 1'b1;
      if (first_data_set)
        first_data_held[first_data_entry] <= 1'b1;
      if (b_valid)
        setup_done[b_entry] <= 1'b1;
      if (gen_take) begin
        taken[gen_ptr] <= 1'b1;
        gen_ptr <= !gen_ptr;
      end
      if (issue_done) begin
        issued[issue_ptr] <= 1'b1;
        issue_ptr <= !issue_ptr;
      end
      if (retire) begin
        valid[head_ptr] <= 1'b0;
        head_ptr <= !head_ptr;
      end
      if (cmd_valid) begin
        valid[write_ptr] <= 1'b1;
        setup_done[write_ptr] <= 1'b0;
        taken[write_ptr] <= 1'b0;
        issued[write_ptr] <= 1'b0;
        ready_sent[write_ptr] <= cmd_arb || new_fire;
        first_data_held[write_ptr] <= 1'b0;
        write_ptr <= !write_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      store[write_ptr] <= cmd_store;
      arb[write_ptr] <= cmd_arb;
      step_increment[write_ptr] <= cmd_stride;
    end
  end

  // Reset, although a command writes them before their first use: the netlist's select
  // of the generator's entry shares gates with its index adder, so that the unknown
  // index of an entry never written would reach the loaded index in a four-state
  // simulation (the specification, section Reset).
  always_ff @(posedge clk) begin
    if (rst) begin
      first_index[0] <= 6'd0;
      first_index[1] <= 6'd0;
      block[0] <= 6'd0;
      block[1] <= 6'd0;
    end else if (cmd_valid) begin
      first_index[write_ptr] <= rotation;
      block[write_ptr] <= 6'd1 << block_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      block_increment[a_entry] <= a_partner_offset + a_stride;
      wrap_increment[a_entry] <= a_partner_offset + a_stride - (a_stride << 6);
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      first_start[b_entry] <= b_high + b_first_offset;
      partner_start[b_entry] <= b_high + b_partner_offset;
    end
  end

  // ROLE OUTPUTS
  assign gen_valid = valid[gen_ptr] && setup_done[gen_ptr] && !taken[gen_ptr];
  assign gen_entry = gen_ptr;
  assign gen_store = store[gen_ptr];
  assign gen_arb = arb[gen_ptr];
  assign gen_first_start = first_start[gen_ptr];
  assign gen_partner_start = partner_start[gen_ptr];
  assign gen_step_increment = step_increment[gen_ptr];
  assign gen_block_increment = block_increment[gen_ptr];
  assign gen_wrap_increment = wrap_increment[gen_ptr];
  assign gen_first_index = first_index[gen_ptr];
  assign gen_block = block[gen_ptr];

  assign issue_valid = valid[issue_ptr] && !issued[issue_ptr];
  assign issue_store = store[issue_ptr];
  assign issue_arb = arb[issue_ptr];

  assign head_valid = valid[head_ptr];
  assign head_entry = head_ptr;
  assign head_store = store[head_ptr];

  // INVARIANTS
  // From a random start no register is known before the first reset reaches rst at the
  // fourth edge. Verilator's $past reads zero for the first four edges, so each check
  // passes until then. The term sits in each assertion, not in the if, because synthesis
  // drops assertions but still elaborates the condition of the if.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!$past(1'b1, 4) || !cmd_valid || !valid[write_ptr]);
      assert (!$past(1'b1, 4) || !cmd_valid || cmd_arb || (cmd_stride[5:0] != 6'd0));
      assert (!$past(1'b1, 4) || !gen_take || gen_valid);
      assert (!$past(1'b1, 4) || !issue_done || issue_valid);
      assert (!$past(1'b1, 4) || !retire || (head_valid && (issued[head_ptr] || (issue_done && issue_ptr == head_ptr))));
    end
  end

endmodule
