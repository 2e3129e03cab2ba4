// Port of a lane slice: address generation, store and load queues, lane and request interfaces.
module vlsu_port #(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [2:0]  slice_id,
  output logic        lane_st_req_valid,
  output logic [5:0]  lane_st_req_index,
  input  logic        lane_st_valid,
  input  logic [63:0] lane_st_data,
  output logic        lane_st_ready,
  output logic        lane_ld_valid,
  output logic [5:0]  lane_ld_index,
  output logic [63:0] lane_ld_data,
  input  logic        lane_ld_credit,
  output logic        spine_preq_valid,
  output logic        spine_preq_arb,
  output logic        spine_preq_write,
  output logic [2:0]  spine_preq_section,
  output logic        spine_preq_bank,
  output logic [8:0]  spine_preq_row,
  output logic [63:0] spine_preq_data,
  output logic [5:0]  spine_preq_tag,
  output logic        spine_preq_hdr_valid,
  output logic [2:0]  spine_preq_hdr_section,
  output logic        spine_preq_hdr_bank,
  input  logic        spine_prd_valid,
  input  logic [63:0] spine_prd_data,
  input  logic [5:0]  spine_prd_tag,
  input  logic        spine_ctl_cmd_valid,
  input  logic        spine_ctl_cmd_store,
  input  logic        spine_ctl_cmd_arb,
  input  logic [12:0] spine_ctl_cmd_base,
  input  logic [12:0] spine_ctl_cmd_stride,
  input  logic        spine_ctl_step,
  input  logic        spine_ctl_start,
  input  logic        spine_ctl_grant,
  input  logic [4:0]  spine_ctl_st_limit,
  output logic        spine_sts_ready,
  output logic        spine_sts_hold,
  output logic        spine_sts_done,
  output logic        spine_sts_retire
);

  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int LOOP_DELAY = 5;      // hold register to the first withheld step

  // CONTROL INPUT REGISTERS
  logic [2:0]  port_id;
  logic        cmd_valid;
  logic        cmd_store;
  logic        cmd_arb;
  logic [12:0] cmd_base;
  logic [12:0] cmd_stride;
  logic        step;
  logic        start;
  logic        grant;
  logic [4:0]  store_limit_setting;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
      step <= 1'b0;
      start <= 1'b0;
      grant <= 1'b0;
    end else begin
      cmd_valid <= spine_ctl_cmd_valid;
      step <= spine_ctl_step;
      start <= spine_ctl_start;
      grant <= spine_ctl_grant;
    end
  end

  always_ff @(posedge clk) begin
    port_id <= slice_id;
    cmd_store <= spine_ctl_cmd_store;
    cmd_arb <= spine_ctl_cmd_arb;
    cmd_base <= spine_ctl_cmd_base;
    cmd_stride <= spine_ctl_cmd_stride;
    store_limit_setting <= spine_ctl_st_limit;
  end

  // LANE INPUT REGISTERS
  // The lane's inputs go straight into plain registers, with no reset or enable
  // in front of them, as 366 ps of the cycle are spent outside the block. A
  // store transfer or credit sampled in reset is dropped where the copies are
  // used.
  logic        st_valid_in;
  logic [63:0] st_data_in;
  logic        credit_in;

  always_ff @(posedge clk) begin
    st_valid_in <= lane_st_valid;
    st_data_in <= lane_st_data;
    credit_in <= lane_ld_credit;
  end

  // COMMAND QUEUE
  logic        gen_valid;
  logic        gen_entry;
  logic        gen_store;
  logic        gen_arb;
  logic [12:0] gen_first_start;
  logic [12:0] gen_partner_start;
  logic [12:0] gen_step_increment;
  logic [12:0] gen_block_increment;
  logic [12:0] gen_wrap_increment;
  logic [5:0]  gen_first_index;
  logic [5:0]  gen_block;
  logic        gen_load;
  logic        issue_valid;
  logic        issue_store;
  logic        issue_arb;
  logic        issue_done;
  logic        head_valid;
  logic        head_entry;
  logic        head_store;
  logic        retire;
  logic        first_data_set;
  logic        fill_entry;
  logic        ready_fire;

  vlsu_cmd_queue u_cmd_queue (
    .clk                 (clk),
    .rst                 (rst),
    .port_id             (port_id),
    .cmd_valid           (cmd_valid),
    .cmd_store           (cmd_store),
    .cmd_arb             (cmd_arb),
    .cmd_base            (cmd_base),
    .cmd_stride          (cmd_stride),
    .gen_valid           (gen_valid),
    .gen_entry           (gen_entry),
    .gen_store           (gen_store),
    .gen_arb             (gen_arb),
    .gen_first_start     (gen_first_start),
    .gen_partner_start   (gen_partner_start),
    .gen_step_increment  (gen_step_increment),
    .gen_block_increment (gen_block_increment),
    .gen_wrap_increment  (gen_wrap_increment),
    .gen_first_index     (gen_first_index),
    .gen_block           (gen_block),
    .gen_take            (gen_load),
    .issue_valid         (issue_valid),
    .issue_store         (issue_store),
    .issue_arb           (issue_arb),
    .issue_done          (issue_done),
    .head_valid          (head_valid),
    .head_entry          (head_entry),
    .head_store          (head_store),
    .retire              (retire),
    .first_data_set      (first_data_set),
    .first_data_entry    (fill_entry),
    .ready_fire          (ready_fire)
  );

  // ADDRESS GENERATION
  logic        gen_busy;
  logic        seq_entry;
  logic        seq_store;
  logic        seq_arb;
  logic        seq_last;
  logic [12:0] seq_first_addr;
  logic [5:0]  seq_first_index;
  logic [12:0] seq_partner_addr;
  logic [5:0]  seq_partner_index;
  logic        buffer_room;
  logic        seq_push;

  assign gen_load = gen_valid && !gen_busy;
  assign seq_push = gen_busy && buffer_room;

  vlsu_addr_gen u_addr_gen (
    .clk                  (clk),
    .rst                  (rst),
    .load                 (gen_load),
    .load_entry           (gen_entry),
    .load_store           (gen_store),
    .load_arb             (gen_arb),
    .load_first_start     (gen_first_start),
    .load_partner_start   (gen_partner_start),
    .load_step_increment  (gen_step_increment),
    .load_block_increment (gen_block_increment),
    .load_wrap_increment  (gen_wrap_increment),
    .load_first_index     (gen_first_index),
    .load_block           (gen_block),
    .busy                 (gen_busy),
    .seq_entry            (seq_entry),
    .seq_store            (seq_store),
    .seq_arb              (seq_arb),
    .seq_last             (seq_last),
    .seq_first_addr       (seq_first_addr),
    .seq_first_index      (seq_first_index),
    .seq_partner_addr     (seq_partner_addr),
    .seq_partner_index    (seq_partner_index),
    .seq_accept           (seq_push)
  );

  logic        buffer_take;
  logic        buffer_valid;
  logic        buffer_entry;
  logic        buffer_store;
  logic        buffer_arb;
  logic [12:0] buffer_addr;
  logic [5:0]  buffer_index;

  vlsu_addr_buffer u_addr_buffer (
    .clk                (clk),
    .rst                (rst),
    .push               (seq_push),
    .push_entry         (seq_entry),
    .push_store         (seq_store),
    .push_arb           (seq_arb),
    .push_last          (seq_last),
    .push_first_addr    (seq_first_addr),
    .push_first_index   (seq_first_index),
    .push_partner_addr  (seq_partner_addr),
    .push_partner_index (seq_partner_index),
    .room               (buffer_room),
    .take               (buffer_take),
    .head_valid         (buffer_valid),
    .head_entry         (buffer_entry),
    .head_store         (buffer_store),
    .head_arb           (buffer_arb),
    .head_addr          (buffer_addr),
    .head_index         (buffer_index)
  );

  // STORE REQUESTS
  // A store stream requests no element while a load stream ahead of it in the
  // command queue still has elements to deliver. Later loads do not count, or
  // a store could wait for a load that waits for it.
  logic [COUNT_WIDTH-1:0] store_filled;
  logic                   store_room;
  logic                   store_allowed;
  logic                   store_request;
  logic                   store_take;
  logic [5:0]             request_count;

  assign store_allowed = (buffer_entry == head_entry) || head_store;
  assign store_request = buffer_valid && buffer_store && store_allowed && store_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_st_req_valid <= 1'b0;
      request_count <= 6'd0;
    end else begin
      lane_st_req_valid <= store_request;
      if (store_request)
        request_count <= request_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (store_request)
      lane_st_req_index <= buffer_index;
  end

  // STORE DATA
  // Every request reserved an entry, so st_ready stays high out of reset. A
  // transfer at the lane port is written into the queue at the next edge, from
  // the input registers and the st_ready that the lane saw.
  logic        st_ready_in;
  logic        store_fill;
  logic        fill_mark;
  logic        store_issue;
  logic [12:0] store_addr;
  logic [5:0]  store_index;
  logic [63:0] store_data;

  always_ff @(posedge clk) begin
    lane_st_ready <= !rst;
    st_ready_in <= lane_st_ready;
  end

  assign store_fill = st_valid_in && st_ready_in;
  assign first_data_set = store_fill && fill_mark;

  vlsu_store_queue #(
    .DEPTH        (QUEUE_DEPTH),
    .MARK_REQUEST (LOOP_DELAY)
  ) u_store_queue (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .limit         (store_limit_setting),
    .reserve       (store_request),
    .reserve_addr  (buffer_addr),
    .reserve_index (buffer_index),
    .reserve_mark  (request_count == 6'(LOOP_DELAY) && !buffer_arb),
    .reserve_entry (buffer_entry),
    .fill          (store_fill),
    .fill_data     (st_data_in),
    .fill_mark     (fill_mark),
    .fill_entry    (fill_entry),
    .issue         (store_issue),
    .head_addr     (store_addr),
    .head_index    (store_index),
    .head_data     (store_data),
    .filled        (store_filled),
    .request_room  (store_room)
  );

  // ISSUE
  logic       load_take;
  logic       load_space;
  logic [5:0] issue_count;
  logic       stream_done;

  vlsu_port_issue u_issue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .step         (step),
    .start        (start),
    .grant        (grant),
    .issue_valid  (issue_valid),
    .issue_store  (issue_store),
    .issue_arb    (issue_arb),
    .buffer_valid (buffer_valid),
    .buffer_store (buffer_store),
    .buffer_arb   (buffer_arb),
    .buffer_addr  (buffer_addr),
    .buffer_index (buffer_index),
    .store_filled (store_filled != '0),
    .store_addr   (store_addr),
    .store_index  (store_index),
    .store_data   (store_data),
    .load_space   (load_space),
    .buffer_take  (load_take),
    .store_issue  (store_issue),
    .issue_done   (issue_done),
    .issue_count  (issue_count),
    .stream_done  (stream_done),
    .preq_valid   (spine_preq_valid),
    .preq_arb     (spine_preq_arb),
    .preq_write   (spine_preq_write),
    .preq_section (spine_preq_section),
    .preq_bank    (spine_preq_bank),
    .preq_row     (spine_preq_row),
    .preq_data    (spine_preq_data),
    .preq_tag     (spine_preq_tag),
    .hdr_valid    (spine_preq_hdr_valid),
    .hdr_section  (spine_preq_hdr_section),
    .hdr_bank     (spine_preq_hdr_bank)
  );

  assign store_take = store_request;
  assign buffer_take = load_take || store_take;

  // LOAD RETURN
  // The read return is registered by the lane output register when the queue
  // is empty and a credit is held, and by the load-return queue otherwise.
  logic                   credit_taken;
  logic [5:0]             credits;
  logic [5:0]             credits_kept;
  logic [3:0]             in_flight;
  logic [5:0]             delivered;
  logic                   last_delivery;   // the next delivery ends the load stream
  logic                   credit_held;
  logic                   queue_empty;
  logic                   queue_full;
  logic [COUNT_WIDTH-1:0] queue_count;
  logic [63:0]            queue_data;
  logic [5:0]             queue_tag;
  logic                   deliver_queued;
  logic                   deliver_direct;
  logic                   deliver;
  logic                   queue_push;
  logic                   lane_data_clk;

  // lane_st_ready is the registered out-of-reset flag of the cycle in which
  // credit_in was sampled.
  assign credit_taken = credit_in && lane_st_ready;
  assign credits_kept = credits + 6'(credit_taken);
  assign credit_held = credits != 6'd0;
  assign deliver_queued = !queue_empty && credit_held;
  assign deliver_direct = spine_prd_valid && queue_empty && credit_held;
  assign deliver = deliver_queued || deliver_direct;
  assign queue_push = spine_prd_valid && !deliver_direct;

  vlsu_load_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_load_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_data (spine_prd_data),
    .push_tag  (spine_prd_tag),
    .pop       (deliver_queued),
    .head_data (queue_data),
    .head_tag  (queue_tag),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     (queue_count)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 6'd0;
      in_flight <= 4'd0;
      delivered <= 6'd0;
      last_delivery <= 1'b0;
      lane_ld_valid <= 1'b0;
    end else begin
      // A read return only selects between two counts made from registers.
      credits <= deliver ? credits_kept - 6'd1 : credits_kept;
      in_flight <= in_flight + 4'(load_take) - 4'(spine_prd_valid);
      if (deliver) begin
        delivered <= delivered + 6'd1;
        last_delivery <= delivered == 6'd62;
      end
      lane_ld_valid <= deliver;
    end
  end

  always_ff @(posedge clk) begin
    if (deliver)
      lane_ld_index <= deliver_queued ? queue_tag : spine_prd_tag;
  end

  vlsu_clock_gate u_lane_data_gate (
    .clk         (clk),
    .enable      (deliver || rst),
    .test_enable (scan_en),
    .gated_clk   (lane_data_clk)
  );

  always_ff @(posedge lane_data_clk) begin
    lane_ld_data <= deliver_queued ? queue_data : spine_prd_data;
  end

  // HOLD
  // A hold register set at edge t stops the step at edge t + 5, so besides the
  // step already registered, L + 1 more steps can still arrive and must find an
  // address, store data or return space. A margin of only L overflows the
  // load-return queue when the lane withholds its credits.
  logic [7:0] load_demand;
  logic [7:0] load_capacity;
  logic [6:0] store_remaining;
  logic       hold_load;
  logic       hold_store;

  assign load_demand = 8'(queue_count) + 8'(in_flight) + 8'(step) + 8'(LOOP_DELAY + 1);
  assign load_capacity = 8'(QUEUE_DEPTH) + 8'(credits);
  assign hold_load = load_demand > load_capacity;
  assign store_remaining = 7'd64 - 7'(issue_count);
  assign hold_store = issue_valid && issue_store && !issue_arb && (8'(store_filled) < 8'(LOOP_DELAY + 1) + 8'(step)) && (7'(store_filled) < store_remaining);

  // An arbitrated load header needs return space for its element.
  assign load_space = 8'(queue_count) + 8'(in_flight) < load_capacity;

  // STATUS REGISTERS
  // The last delivery is flagged a cycle ahead so that a read return reaches the
  // command queue's head pointer through a few gates only.
  logic load_retire;

  assign load_retire = deliver && last_delivery;
  assign retire = load_retire || (issue_done && issue_store);

  always_ff @(posedge clk) begin
    if (rst) begin
      spine_sts_ready <= 1'b0;
      spine_sts_hold <= 1'b0;
      spine_sts_done <= 1'b0;
      spine_sts_retire <= 1'b0;
    end else begin
      spine_sts_ready <= ready_fire;
      spine_sts_hold <= hold_load || hold_store;
      spine_sts_done <= stream_done;
      spine_sts_retire <= retire;
    end
  end

  // INVARIANTS
  // From a random start the state means nothing until the first reset reaches the slice
  // at the fourth edge, so the invariants wait for four edges out of reset. Before four
  // edges have passed, $past gives its default value and never a one.
  always_ff @(posedge clk) begin
    if (!rst && $past(!rst, 1) && $past(!rst, 2) && $past(!rst, 3) && $past(!rst, 4)) begin
      assert (!spine_prd_valid || (deliver_direct || !queue_full || deliver_queued));
      assert (!deliver || (head_valid && !head_store));
      assert (!(credit_taken && !deliver) || (credits != 6'd63));
      assert (!(load_take && store_take));
      assert (!(load_retire && issue_done && issue_store));
      assert (!spine_prd_valid || (in_flight != 4'd0));
      assert (last_delivery == (delivered == 6'd63));
      assert ((store_limit_setting != 5'd0) && (store_limit_setting <= 5'd16));
    end
  end

endmodule
