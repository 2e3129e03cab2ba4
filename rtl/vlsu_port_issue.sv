// Request and header registers of a port, issuing steps and arbitrated requests.
module vlsu_port_issue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        step,
  input  logic        start,
  input  logic        grant,
  input  logic        issue_valid,
  input  logic        issue_store,
  input  logic        issue_arb,
  input  logic        buffer_valid,
  input  logic        buffer_store,
  input  logic        buffer_arb,
  input  logic [12:0] buffer_addr,
  input  logic [5:0]  buffer_index,
  input  logic        store_filled,
  input  logic [12:0] store_addr,
  input  logic [5:0]  store_index,
  input  logic [63:0] store_data,
  input  logic        load_space,
  output logic        buffer_take,
  output logic        store_issue,
  output logic        issue_done,
  output logic [5:0]  issue_count,
  output logic        stream_done,
  output logic        preq_valid,
  output logic        preq_arb,
  output logic        preq_write,
  output logic [2:0]  preq_section,
  output logic        preq_bank,
  output logic [8:0]  preq_row,
  output logic [63:0] preq_data,
  output logic [5:0]  preq_tag,
  output logic        hdr_valid,
  output logic [2:0]  hdr_section,
  output logic        hdr_bank
);

  // ELEMENT SOURCE
  logic [12:0] source_addr;
  logic [5:0]  source_index;

  assign source_addr = issue_store ? store_addr : buffer_addr;
  assign source_index = issue_store ? store_index : buffer_index;

  // ARBITRATED ENGINE
  // The header goes out at edge h, the data phase at h + 2 and the grant comes
  // back at h + 5. A refused request is sent again at h + 6 from the fields
  // still held in the request register.
  logic       arb_active;
  logic       arb_busy;
  logic       arb_fresh;   // the data phase still has to fetch its element
  logic [2:0] arb_timer;
  logic       grant_event;
  logic       final_grant;
  logic       source_ready;
  logic       new_header;
  logic       reissue;
  logic       data_phase;
  logic       fresh_phase;

  assign grant_event = arb_busy && (arb_timer == 3'd5);
  assign final_grant = grant_event && grant && (issue_count == 6'd63);
  assign source_ready = issue_store ? store_filled : (buffer_valid && !buffer_store && load_space);
  assign new_header = arb_active && issue_valid && issue_arb && (!arb_busy || (grant_event && grant && !final_grant)) && source_ready;
  assign reissue = grant_event && !grant;
  assign data_phase = arb_busy && (arb_timer == 3'd1);
  assign fresh_phase = data_phase && arb_fresh;

  always_ff @(posedge clk) begin
    if (rst) begin
      arb_active <= 1'b0;
      arb_busy <= 1'b0;
      arb_fresh <= 1'b0;
      arb_timer <= 3'd0;
    end else begin
      if (start)
        arb_active <= 1'b1;
      else if (final_grant)
        arb_active <= 1'b0;

      if (new_header || reissue) begin
        arb_busy <= 1'b1;
        arb_timer <= 3'd0;
      end else if (grant_event) begin
        arb_busy <= 1'b0;
      end else if (arb_busy) begin
        arb_timer <= arb_timer + 3'd1;
      end

      if (new_header)
        arb_fresh <= 1'b1;
      else if (data_phase)
        arb_fresh <= 1'b0;
    end
  end

  // HEADER REGISTER
  always_ff @(posedge clk) begin
    if (rst)
      hdr_valid <= 1'b0;
    else
      hdr_valid <= new_header || reissue;
  end

  always_ff @(posedge clk) begin
    if (new_header) begin
      hdr_section <= source_addr[8:6];
      hdr_bank <= source_addr[5];
    end else if (reissue) begin
      hdr_section <= preq_section;
      hdr_bank <= preq_bank;
    end
  end

  // REQUEST REGISTER
  logic load_fields;
  logic data_clk;

  assign load_fields = step || fresh_phase;
  assign buffer_take = load_fields && !issue_store;
  assign store_issue = load_fields && issue_store;

  always_ff @(posedge clk) begin
    if (rst) begin
      preq_valid <= 1'b0;
      preq_arb <= 1'b0;
      preq_write <= 1'b0;
    end else begin
      preq_valid <= step || data_phase;
      preq_arb <= data_phase;
      if (load_fields)
        preq_write <= issue_store;
    end
  end

  always_ff @(posedge clk) begin
    if (load_fields) begin
      preq_section <= source_addr[8:6];
      preq_bank <= source_addr[5];
      preq_row <= {source_addr[12:9], source_addr[4:0]};
      preq_tag <= source_index;
    end
  end

  vlsu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (store_issue || rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    preq_data <= store_data;
  end

  // STREAM COUNT
  // Steps count a conflict-free stream and grants an arbitrated one.
  logic count_event;

  assign count_event = step || (grant_event && grant);
  assign issue_done = count_event && (issue_count == 6'd63);
  assign stream_done = final_grant;

  always_ff @(posedge clk) begin
    if (rst)
      issue_count <= 6'd0;
    else if (count_event)
      issue_count <= issue_count + 6'd1;
  end

  // INVARIANTS
  // From a random start no register is known before the first reset reaches rst at the
  // fourth edge. Verilator's $past reads zero for the first four edges, so each check
  // passes until then. The term sits in each assertion, not in the if, because synthesis
  // drops assertions but still elaborates the condition of the if.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!$past(1'b1, 4) || !step || (issue_valid && !issue_arb && !arb_active));
      assert (!$past(1'b1, 4) || !(step && !issue_store) || (buffer_valid && !buffer_store && !buffer_arb));
      assert (!$past(1'b1, 4) || !(step && issue_store) || store_filled);
      assert (!$past(1'b1, 4) || !start || !arb_active);
      assert (!$past(1'b1, 4) || !(step && data_phase));
      assert (!$past(1'b1, 4) || !(fresh_phase && !issue_store) || (buffer_valid && !buffer_store && buffer_arb));
      assert (!$past(1'b1, 4) || !(fresh_phase && issue_store) || store_filled);
    end
  end

endmodule
