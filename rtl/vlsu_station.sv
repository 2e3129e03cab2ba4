// Spine station beside one slice, with its port's source side and its section's destination side.
module vlsu_station (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset_request,           // from the front end, edge 1

  // SLICE
  output logic         slice_rst_n,

  input  logic         spine_preq_valid,
  input  logic         spine_preq_arb,
  input  logic         spine_preq_write,
  input  logic [2:0]   spine_preq_section,
  input  logic         spine_preq_bank,
  input  logic [8:0]   spine_preq_row,
  input  logic [63:0]  spine_preq_data,
  input  logic [5:0]   spine_preq_tag,
  input  logic         spine_preq_hdr_valid,
  input  logic [2:0]   spine_preq_hdr_section,
  input  logic         spine_preq_hdr_bank,

  output logic         spine_sreq_valid,
  output logic         spine_sreq_write,
  output logic         spine_sreq_bank,
  output logic [8:0]   spine_sreq_row,
  output logic [63:0]  spine_sreq_data,
  output logic [5:0]   spine_sreq_tag,
  output logic [2:0]   spine_sreq_port,

  input  logic         spine_srd_valid,
  input  logic [63:0]  spine_srd_data,
  input  logic [5:0]   spine_srd_tag,
  input  logic [2:0]   spine_srd_port,

  output logic         spine_prd_valid,
  output logic [63:0]  spine_prd_data,
  output logic [5:0]   spine_prd_tag,

  output logic         spine_ctl_cmd_valid,
  output logic         spine_ctl_cmd_store,
  output logic         spine_ctl_cmd_arb,
  output logic [12:0]  spine_ctl_cmd_base,
  output logic [12:0]  spine_ctl_cmd_stride,
  output logic         spine_ctl_step,
  output logic         spine_ctl_start,
  output logic         spine_ctl_grant,
  output logic [4:0]   spine_ctl_st_limit,

  input  logic         spine_sts_ready,
  input  logic         spine_sts_hold,
  input  logic         spine_sts_done,
  input  logic         spine_sts_retire,

  // SPINE, SOURCE SIDE OF THE PORT
  output logic [7:0]   src_direct,              // conflict-free request, one-hot section
  output logic         src_write,
  output logic         src_bank,
  output logic [8:0]   src_row,
  output logic [63:0]  src_data,
  output logic [5:0]   src_tag,
  output logic [7:0]   src_hdr_section,         // header, one-hot section
  output logic         src_hdr_bank,
  input  logic [7:0]   src_grant,               // bit j from the arbiter of section j
  input  logic [7:0]   src_rd_select,           // bit j when section j returns data here
  input  logic [511:0] all_rd_data,
  input  logic [47:0]  all_rd_tag,

  // SPINE, DESTINATION SIDE OF THE SECTION
  input  logic [7:0]   dst_direct,              // bit i for a conflict-free request of port i
  input  logic [7:0]   all_src_write,
  input  logic [7:0]   all_src_bank,
  input  logic [71:0]  all_src_row,
  input  logic [511:0] all_src_data,
  input  logic [47:0]  all_src_tag,
  input  logic [7:0]   dst_hdr_request,         // bit i for a header of port i
  input  logic [7:0]   all_src_hdr_bank,
  output logic [7:0]   dst_grant,
  output logic [7:0]   dst_rd_port,             // read register's port, one-hot
  output logic [63:0]  dst_rd_data,
  output logic [5:0]   dst_rd_tag,

  // FRONT END
  input  logic         ctl_cmd_valid,
  input  logic         ctl_cmd_store,
  input  logic         ctl_cmd_arb,
  input  logic [12:0]  ctl_cmd_base,
  input  logic [12:0]  ctl_cmd_stride,
  input  logic         ctl_step,
  input  logic         ctl_start,
  input  logic [4:0]   ctl_st_limit,
  output logic         sts_ready,
  output logic         sts_hold,
  output logic         sts_done,
  output logic         sts_retire
);

  logic rst;

  // RESET
  // The registers marked keep have the same inputs in all eight stations. Synthesis must
  // not merge them, since each copy serves its own slice and section from beside it.
  (* keep *)
  always_ff @(posedge clk) begin
    slice_rst_n <= !reset_request;
    rst <= !slice_rst_n;
  end

  // PORT REQUEST AND HEADER, EDGES 1 AND H+1
  logic [7:0] request_section;
  logic [7:0] header_section;
  logic [7:0] src_arbitrated;  // data phase, one-hot section
  logic       src_data_clk;

  assign request_section = 8'b1 << spine_preq_section;
  assign header_section = 8'b1 << spine_preq_hdr_section;

  always_ff @(posedge clk) begin
    if (rst) begin
      src_direct <= '0;
      src_arbitrated <= '0;
      src_hdr_section <= '0;
    end else begin
      src_direct <= (spine_preq_valid && !spine_preq_arb) ? request_section : 8'b0;
      src_arbitrated <= (spine_preq_valid && spine_preq_arb) ? request_section : 8'b0;
      src_hdr_section <= spine_preq_hdr_valid ? header_section : 8'b0;
    end
  end

  always_ff @(posedge clk) begin
    src_write <= spine_preq_write;
    src_bank <= spine_preq_bank;
    src_row <= spine_preq_row;
    src_tag <= spine_preq_tag;
    src_hdr_bank <= spine_preq_hdr_bank;
  end

  vlsu_clock_gate u_src_data_gate (
    .clk         (clk),
    .enable      ((spine_preq_valid && spine_preq_write) || rst),
    .test_enable (scan_en),
    .gated_clk   (src_data_clk)
  );

  always_ff @(posedge src_data_clk)
    src_data <= spine_preq_data;

  // GRANT TO THE PORT, EDGE H+4
  always_ff @(posedge clk) begin
    if (rst)
      spine_ctl_grant <= 1'b0;
    else
      spine_ctl_grant <= src_grant != 8'b0;
  end

  // PORT READ RETURN, EDGE 7
  logic        prd_load;
  logic [63:0] prd_data;
  logic [5:0]  prd_tag;
  logic        prd_data_clk;

  assign prd_load = src_rd_select != 8'b0;

  vlsu_xbar_select #(.WIDTH(64)) u_prd_data_select (
    .select   (src_rd_select),
    .data     (all_rd_data),
    .selected (prd_data)
  );

  vlsu_xbar_select #(.WIDTH(6)) u_prd_tag_select (
    .select   (src_rd_select),
    .data     (all_rd_tag),
    .selected (prd_tag)
  );

  always_ff @(posedge clk) begin
    if (rst)
      spine_prd_valid <= 1'b0;
    else
      spine_prd_valid <= prd_load;
  end

  always_ff @(posedge clk)
    spine_prd_tag <= prd_tag;

  vlsu_clock_gate u_prd_data_gate (
    .clk         (clk),
    .enable      (prd_load || rst),
    .test_enable (scan_en),
    .gated_clk   (prd_data_clk)
  );

  always_ff @(posedge prd_data_clk)
    spine_prd_data <= prd_data;

  // SECTION REQUEST, EDGE 2
  // Only the one-hot AND-OR select sits on these paths, since they cross the spine.
  logic [7:0]  dst_select;
  logic        sreq_write;
  logic        sreq_bank;
  logic [8:0]  sreq_row;
  logic [63:0] sreq_data;
  logic [5:0]  sreq_tag;
  logic [2:0]  sreq_port;
  logic        sreq_data_clk;

  assign dst_select = dst_direct | dst_grant;

  vlsu_xbar_select #(.WIDTH(1)) u_sreq_write_select (
    .select   (dst_select),
    .data     (all_src_write),
    .selected (sreq_write)
  );

  vlsu_xbar_select #(.WIDTH(1)) u_sreq_bank_select (
    .select   (dst_select),
    .data     (all_src_bank),
    .selected (sreq_bank)
  );

  vlsu_xbar_select #(.WIDTH(9)) u_sreq_row_select (
    .select   (dst_select),
    .data     (all_src_row),
    .selected (sreq_row)
  );

  vlsu_xbar_select #(.WIDTH(64)) u_sreq_data_select (
    .select   (dst_select),
    .data     (all_src_data),
    .selected (sreq_data)
  );

  vlsu_xbar_select #(.WIDTH(6)) u_sreq_tag_select (
    .select   (dst_select),
    .data     (all_src_tag),
    .selected (sreq_tag)
  );

  vlsu_xbar_select #(.WIDTH(3)) u_sreq_port_select (
    .select   (dst_select),
    .data     ({3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0}),
    .selected (sreq_port)
  );

  always_ff @(posedge clk) begin
    if (rst)
      spine_sreq_valid <= 1'b0;
    else
      spine_sreq_valid <= dst_select != 8'b0;
  end

  always_ff @(posedge clk) begin
    spine_sreq_write <= sreq_write;
    spine_sreq_bank <= sreq_bank;
    spine_sreq_row <= sreq_row;
    spine_sreq_tag <= sreq_tag;
    spine_sreq_port <= sreq_port;
  end

  vlsu_clock_gate u_sreq_data_gate (
    .clk         (clk),
    .enable      (sreq_write || rst),
    .test_enable (scan_en),
    .gated_clk   (sreq_data_clk)
  );

  always_ff @(posedge sreq_data_clk)
    spine_sreq_data <= sreq_data;

  // HEADERS AND ARBITER, EDGES H+2 AND H+3
  logic [7:0] header_request;
  logic [7:0] header_bank;

  always_ff @(posedge clk) begin
    if (rst)
      header_request <= '0;
    else
      header_request <= dst_hdr_request;
  end

  (* keep *)
  always_ff @(posedge clk)
    header_bank <= all_src_hdr_bank;

  vlsu_arbiter u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (header_request),
    .bank    (header_bank),
    .grant   (dst_grant)
  );

  // SECTION READ REGISTER, EDGE 6
  logic rd_data_clk;

  always_ff @(posedge clk) begin
    if (rst)
      dst_rd_port <= '0;
    else
      dst_rd_port <= spine_srd_valid ? (8'b1 << spine_srd_port) : 8'b0;
  end

  always_ff @(posedge clk)
    dst_rd_tag <= spine_srd_tag;

  vlsu_clock_gate u_rd_data_gate (
    .clk         (clk),
    .enable      (spine_srd_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (rd_data_clk)
  );

  always_ff @(posedge rd_data_clk)
    dst_rd_data <= spine_srd_data;

  // CONTROL, EDGE A+2
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      spine_ctl_cmd_valid <= 1'b0;
      spine_ctl_step <= 1'b0;
      spine_ctl_start <= 1'b0;
    end else begin
      spine_ctl_cmd_valid <= ctl_cmd_valid;
      spine_ctl_step <= ctl_step;
      spine_ctl_start <= ctl_start;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    spine_ctl_cmd_store <= ctl_cmd_store;
    spine_ctl_cmd_arb <= ctl_cmd_arb;
    spine_ctl_cmd_base <= ctl_cmd_base;
    spine_ctl_cmd_stride <= ctl_cmd_stride;
    spine_ctl_st_limit <= ctl_st_limit;
  end

  // STATUS, EDGE A+5
  always_ff @(posedge clk) begin
    if (rst) begin
      sts_ready <= 1'b0;
      sts_hold <= 1'b0;
      sts_done <= 1'b0;
      sts_retire <= 1'b0;
    end else begin
      sts_ready <= spine_sts_ready;
      sts_hold <= spine_sts_hold;
      sts_done <= spine_sts_done;
      sts_retire <= spine_sts_retire;
    end
  end

  // CHECKS
  // From a random start no register is known before the first reset reaches rst at the
  // fourth edge. Verilator's $past reads zero for the first four edges, so each check
  // passes until then. The term sits in each assertion, not in the if, because synthesis
  // drops assertions but still elaborates the condition of the if.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!$past(1'b1, 4) || (dst_direct & (dst_direct - 8'd1)) == 8'b0);
      assert (!$past(1'b1, 4) || !(dst_direct != 8'b0 && dst_grant != 8'b0));
      assert (!$past(1'b1, 4) || src_grant == 8'b0 || src_grant == src_arbitrated);
      assert (!$past(1'b1, 4) || (src_rd_select & (src_rd_select - 8'd1)) == 8'b0);
    end
  end

endmodule
