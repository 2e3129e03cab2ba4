// Memory section of a slice: two banks of two SRAM macros and the read return.
module vlsu_section (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        spine_sreq_valid,
  input  logic        spine_sreq_write,
  input  logic        spine_sreq_bank,
  input  logic [8:0]  spine_sreq_row,
  input  logic [63:0] spine_sreq_data,
  input  logic [5:0]  spine_sreq_tag,
  input  logic [2:0]  spine_sreq_port,
  output logic        spine_srd_valid,
  output logic [63:0] spine_srd_data,
  output logic [5:0]  spine_srd_tag,
  output logic [2:0]  spine_srd_port
);

  // SECTION REQUEST REGISTER
  logic        request_valid;
  logic        request_write;
  logic        request_bank;
  logic [8:0]  request_row;
  logic [5:0]  request_tag;
  logic [2:0]  request_port;
  logic [63:0] request_data;
  logic        request_data_load;
  logic        request_data_clk;

  always_ff @(posedge clk) begin
    if (rst)
      request_valid <= 1'b0;
    else
      request_valid <= spine_sreq_valid;
  end

  always_ff @(posedge clk) begin
    request_write <= spine_sreq_write;
    request_bank <= spine_sreq_bank;
    request_row <= spine_sreq_row;
    request_tag <= spine_sreq_tag;
    request_port <= spine_sreq_port;
  end

  assign request_data_load = spine_sreq_valid && spine_sreq_write;

  vlsu_clock_gate u_request_data_gate (
    .clk         (clk),
    .enable      (request_data_load || rst),
    .test_enable (scan_en),
    .gated_clk   (request_data_clk)
  );

  always_ff @(posedge request_data_clk) begin
    request_data <= spine_sreq_data;
  end

  // BANK CONTROL
  logic [3:0]       macro_enable;  // bank, then macro in bank
  logic [3:0]       read_select;
  logic [3:0][63:0] macro_data;

  vlsu_bank_ctrl #(
    .BANK (1'b0)
  ) u_bank0_ctrl (
    .clk           (clk),
    .rst           (rst),
    .request_valid (request_valid),
    .request_write (request_write),
    .request_bank  (request_bank),
    .request_macro (request_row[8]),
    .macro_enable  (macro_enable[1:0]),
    .read_select   (read_select[1:0])
  );

  vlsu_bank_ctrl #(
    .BANK (1'b1)
  ) u_bank1_ctrl (
    .clk           (clk),
    .rst           (rst),
    .request_valid (request_valid),
    .request_write (request_write),
    .request_bank  (request_bank),
    .request_macro (request_row[8]),
    .macro_enable  (macro_enable[3:2]),
    .read_select   (read_select[3:2])
  );

  // ONE ACCESS PER REQUEST
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!$past(1'b1, 4) || (macro_enable & (macro_enable - 4'd1)) == 4'd0);
      assert (!$past(1'b1, 4) || (macro_enable != 4'd0) == request_valid);
    end
  end

  // MACROS
  vlsu_sram u_bank0_macro0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (request_write),
    .address    (request_row[7:0]),
    .write_data (request_data),
    .read_data  (macro_data[0])
  );

  vlsu_sram u_bank0_macro1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (request_write),
    .address    (request_row[7:0]),
    .write_data (request_data),
    .read_data  (macro_data[1])
  );

  vlsu_sram u_bank1_macro0 (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (request_write),
    .address    (request_row[7:0]),
    .write_data (request_data),
    .read_data  (macro_data[2])
  );

  vlsu_sram u_bank1_macro1 (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (request_write),
    .address    (request_row[7:0]),
    .write_data (request_data),
    .read_data  (macro_data[3])
  );

  // ACCESS REGISTER
  logic [5:0] read_tag;
  logic [2:0] read_port;

  always_ff @(posedge clk) begin
    read_tag <= request_tag;
    read_port <= request_port;
  end

  // READ DATA REGISTER
  logic        read_valid;
  logic [63:0] read_data;
  logic        read_data_clk;

  assign read_valid = read_select != 4'd0;

  // An idle macro's output is unknown, so every word is masked by its one-hot select. The
  // select is cleared in reset, which also clears the data register through its gate.
  assign read_data = (macro_data[0] & {64{read_select[0]}})
                   | (macro_data[1] & {64{read_select[1]}})
                   | (macro_data[2] & {64{read_select[2]}})
                   | (macro_data[3] & {64{read_select[3]}});

  vlsu_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    spine_srd_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      spine_srd_valid <= 1'b0;
    else
      spine_srd_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    spine_srd_tag <= read_tag;
    spine_srd_port <= read_port;
  end

endmodule
