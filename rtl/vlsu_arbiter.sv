// Round-robin arbiter of one section for the headers of arbitrated requests.
module vlsu_arbiter (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] request,  // registered header per port
  input  logic [7:0] bank,     // registered header bank per port
  output logic [7:0] grant     // one-hot, edge h+3
);

  logic       grant_valid;
  logic       grant_bank;
  logic [7:0] after_last;  // ports after the last one granted
  logic [7:0] eligible;
  logic [7:0] eligible_after;
  logic [7:0] first_after;
  logic [7:0] first_any;
  logic [7:0] pick;
  logic       pick_bank;

  // ELIGIBLE HEADERS
  // A header for the bank granted in the previous cycle waits for its port's reissue, since
  // the bank is still busy with that access.
  assign eligible = grant_valid ? (request & (grant_bank ? ~bank : bank)) : request;

  // ROUND ROBIN
  assign eligible_after = eligible & after_last;
  assign first_after = eligible_after & (~eligible_after + 8'd1);
  assign first_any = eligible & (~eligible + 8'd1);
  assign pick = (eligible_after != 8'b0) ? first_after : first_any;
  assign pick_bank = (pick & bank) != 8'b0;

  // GRANT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= '0;
      grant_valid <= 1'b0;
      grant_bank <= 1'b0;
      after_last <= '1;
    end else begin
      grant <= pick;
      grant_valid <= eligible != 8'b0;
      grant_bank <= pick_bank;
      if (eligible != 8'b0)
        after_last <= ~((pick - 8'd1) | pick);
    end
  end

  // CHECKS
  // From a random start no register is known before the first reset reaches rst at the
  // fourth edge. Verilator's $past reads zero for the first four edges, so each check
  // passes until then. The term sits in each assertion, not in the if, because synthesis
  // drops assertions but still elaborates the condition of the if.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!$past(1'b1, 4) || (grant & (grant - 8'd1)) == 8'b0);
      assert (!$past(1'b1, 4) || (grant != 8'b0) == grant_valid);
      assert (!$past(1'b1, 4) || !(grant_valid && eligible != 8'b0 && pick_bank == grant_bank));
    end
  end

endmodule
