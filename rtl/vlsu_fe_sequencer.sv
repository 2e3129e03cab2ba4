// Stream sequencer that counts each slice's status pulses and broadcasts steps and starts.
module vlsu_fe_sequencer (
  input  logic       clk,
  input  logic       rst,
  input  logic       broadcast,
  input  logic       broadcast_arb,
  input  logic [7:0] sts_ready,
  input  logic [7:0] sts_hold,
  input  logic [7:0] sts_done,
  input  logic [7:0] sts_retire,
  output logic       slots_free,
  output logic       streams_retired,
  output logic       ctl_step,         // edge a+7
  output logic       ctl_start
);

  localparam logic [1:0] QUEUE_ENTRIES = 2'd2;

  // STATUS REGISTER, EDGE A+6
  // The status comes from the far end of the spine, so it is registered before any logic.
  logic [7:0] ready_pulse;
  logic [7:0] hold;
  logic [7:0] done_pulse;
  logic [7:0] retire_pulse;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_pulse <= '0;
      hold <= '0;
      done_pulse <= '0;
      retire_pulse <= '0;
    end else begin
      ready_pulse <= sts_ready;
      hold <= sts_hold;
      done_pulse <= sts_done;
      retire_pulse <= sts_retire;
    end
  end

  // FREE COMMAND-QUEUE ENTRIES
  logic [7:0][1:0] free_entries;
  logic [7:0]      has_free;
  logic [7:0]      all_free;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      has_free[i] = free_entries[i] != 2'd0;
      all_free[i] = free_entries[i] == QUEUE_ENTRIES;
    end
  end

  assign slots_free = &has_free;
  assign streams_retired = &all_free;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (rst)
        free_entries[i] <= QUEUE_ENTRIES;
      else
        free_entries[i] <= free_entries[i] + {1'b0, retire_pulse[i]} - {1'b0, broadcast};
    end
  end

  // READY AND DONE PER SLICE
  // A pulse in the status register counts at once, so that a lone load steps at edge a+7.
  logic [7:0][1:0] ready_count;
  logic [7:0]      done_seen;
  logic [7:0]      ready_now;
  logic [7:0]      done_now;
  logic            all_ready;
  logic            all_done;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      ready_now[i] = ready_count[i] != 2'd0 || ready_pulse[i];
      done_now[i] = done_seen[i] || done_pulse[i];
    end
  end

  assign all_ready = &ready_now;
  assign all_done = &done_now;

  // ISSUE QUEUE
  // Holds the mode of each broadcast stream that has not started, head first.
  logic [1:0] queued;
  logic [1:0] queue_arb;
  logic       head_valid;
  logic       head_arb;
  logic       push_index;

  assign head_valid = queued != 2'd0;
  assign head_arb = queue_arb[0];

  // STEP AND START DECISION
  logic [5:0] step_count;
  logic       stepping;
  logic       arb_pending;     // an arbitrated stream has started and is not done everywhere
  logic       previous_done;
  logic       step_go;
  logic       start_go;
  logic       ready_take;
  logic       done_take;
  logic       pop;

  assign stepping = step_count != 6'd0;
  assign previous_done = !arb_pending || all_done;
  assign step_go = head_valid && !head_arb && (hold == 8'b0) && (stepping || (all_ready && previous_done));
  assign start_go = head_valid && head_arb && previous_done;
  assign ready_take = step_go && !stepping;
  assign done_take = arb_pending && all_done;
  assign pop = start_go || (step_go && step_count == 6'd63);
  assign push_index = queued == 2'd2 || (queued == 2'd1 && !pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queued <= '0;
      step_count <= '0;
      arb_pending <= 1'b0;
      ctl_step <= 1'b0;
      ctl_start <= 1'b0;
    end else begin
      queued <= queued + {1'b0, broadcast} - {1'b0, pop};
      if (step_go)
        step_count <= step_count + 6'd1;
      arb_pending <= start_go || (arb_pending && !all_done);
      ctl_step <= step_go;
      ctl_start <= start_go;
    end
  end

  always_ff @(posedge clk) begin
    if (pop)
      queue_arb[0] <= queue_arb[1];
    if (broadcast)
      queue_arb[push_index] <= broadcast_arb;
  end

  // READY AND DONE COUNTS
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (rst) begin
        ready_count[i] <= '0;
        done_seen[i] <= 1'b0;
      end else begin
        ready_count[i] <= ready_count[i] + {1'b0, ready_pulse[i]} - {1'b0, ready_take};
        done_seen[i] <= done_now[i] && !done_take;
      end
    end
  end

  // CHECKS
  // From a random start no register is known before the first reset reaches rst at the
  // fourth edge. Verilator's $past reads zero for the first four edges, so each check
  // passes until then. The term sits in each assertion, not in the if, because synthesis
  // drops assertions but still elaborates the condition of the if.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!$past(1'b1, 4) || !(broadcast && queued == 2'd2 && !pop));
      assert (!$past(1'b1, 4) || !(broadcast && !slots_free));
      for (int i = 0; i < 8; i++) begin
        assert (!$past(1'b1, 4) || !(retire_pulse[i] && free_entries[i] == QUEUE_ENTRIES));
        assert (!$past(1'b1, 4) || ready_count[i] != 2'd3);
        assert (!$past(1'b1, 4) || !(done_seen[i] && done_pulse[i]));
      end
    end
  end

endmodule
