// Command link input register with a one-packet skid behind the registered ready.
module vlsu_fe_link (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        reset_busy,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,
  input  logic        pop,
  output logic        packet_valid,
  output logic [3:0]  packet_kind,
  output logic [3:0]  packet_register,
  output logic [12:0] packet_stride,
  output logic [12:0] packet_value     // base address, or the low bits of a configuration value
);

  logic        take;
  logic        advance;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [33:0] fields;
  logic [33:0] head;
  logic [33:0] skid;

  assign fields = {cmd_data[63:60], cmd_data[35:32], cmd_data[28:16], cmd_data[12:0]};
  assign take = cmd_valid && cmd_ready;
  assign advance = !packet_valid || pop;
  assign skid_valid_next = !advance && (skid_valid || take);

  // HEAD AND SKID
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      packet_valid <= advance ? (skid_valid || take) : 1'b1;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance)
      head <= skid_valid ? skid : fields;
    if (take)
      skid <= fields;
  end

  assign packet_kind = head[33:30];
  assign packet_register = head[29:26];
  assign packet_stride = head[25:13];
  assign packet_value = head[12:0];

  // READY
  // rst_n goes straight into the ready register so that ready falls at the edge that
  // samples rst_n low. Ready promises the skid, so a taken packet is never lost.
  always_ff @(posedge clk)
    cmd_ready <= rst_n && !reset_busy && !skid_valid_next;

  // CHECKS
  // From a random start no register is known before the first reset reaches rst at the
  // fourth edge. Verilator's $past reads zero for the first four edges, so each check
  // passes until then. The term sits in each assertion, not in the if, because synthesis
  // drops assertions but still elaborates the condition of the if.
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!$past(1'b1, 4) || !(take && skid_valid));
  end

endmodule
