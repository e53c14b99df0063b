// APB4 register block in the apb_clk domain, with no wait states.
module itp_apb_regs (
  input  logic           clk,
  input  logic           reset_n,          // synchronized APB reset, also PREADY
  input  logic           psel,
  input  logic           penable,
  input  logic           pwrite,
  input  logic [11:0]    paddr,
  input  logic [31:0]    pwdata,
  input  logic [3:0]     pstrb,
  output logic [31:0]    prdata,
  output logic           pslverr,
  input  logic           init_done,
  input  logic           config_pending,
  output logic           pred_enable,
  output logic           train_enable,
  output logic [7:0][9:0] hist_len,
  output logic [7:0]     table_disable,
  output logic           config_changed
);

  localparam logic [31:0] ID_VALUE = 32'h4954_0100;
  localparam logic [9:0]  MAX_LENGTH = 10'd512;
  localparam logic [7:0][9:0] RESET_LENGTH = {10'd512, 10'd320, 10'd192, 10'd128, 10'd64, 10'd32, 10'd16, 10'd8};

  // ADDRESS DECODE
  logic [9:0] word;
  logic       select_ctrl;
  logic       select_status;
  logic       select_id;
  logic       select_length;
  logic       select_disable;
  logic [2:0] length_index;

  assign word = paddr[11:2];
  assign select_ctrl = word == 10'h000;
  assign select_status = word == 10'h001;
  assign select_id = word == 10'h002;
  assign select_length = word[9:3] == 7'h02;
  assign select_disable = word == 10'h005;
  assign length_index = word[2:0];

  // WRITE DATA MERGE
  logic [1:0] ctrl_merged;
  logic [9:0] length_merged;
  logic [7:0] disable_merged;

  assign ctrl_merged = pstrb[0] ? pwdata[1:0] : {train_enable, pred_enable};
  assign length_merged[7:0] = pstrb[0] ? pwdata[7:0] : hist_len[length_index][7:0];
  assign length_merged[9:8] = pstrb[1] ? pwdata[9:8] : hist_len[length_index][9:8];
  assign disable_merged = pstrb[0] ? pwdata[7:0] : table_disable;

  // RESPONSE
  logic        error;
  logic [31:0] read_value;

  always_comb begin
    error = 1'b0;
    read_value = 32'd0;
    if (select_ctrl) begin
      read_value = {30'd0, train_enable, pred_enable};
    end else if (select_status) begin
      error = pwrite;
      read_value = {30'd0, config_pending, init_done};
    end else if (select_id) begin
      error = pwrite;
      read_value = ID_VALUE;
    end else if (select_length) begin
      error = pwrite & (length_merged > MAX_LENGTH);
      read_value = {22'd0, hist_len[length_index]};
    end else if (select_disable) begin
      read_value = {24'd0, table_disable};
    end else begin
      error = 1'b1;
    end
  end

  // The response registers load in every cycle and have no reset, so that a transfer held through
  // the end of an APB reset completes with the right response at the first ready edge.
  always_ff @(posedge clk) begin
    pslverr <= psel & error;
    prdata <= (psel && !pwrite && !error) ? read_value : 32'd0;
  end

  // REGISTER WRITES
  logic write;
  logic ctrl_write;
  logic length_write;
  logic disable_write;

  assign write = psel & penable & reset_n & pwrite & ~pslverr;
  assign ctrl_write = write & select_ctrl;
  assign length_write = write & select_length;
  assign disable_write = write & select_disable;

  assign config_changed = (ctrl_write & (ctrl_merged != {train_enable, pred_enable}))
                        | (length_write & (length_merged != hist_len[length_index]))
                        | (disable_write & (disable_merged != table_disable));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pred_enable <= 1'b1;
      train_enable <= 1'b1;
      hist_len <= RESET_LENGTH;
    end else if (ctrl_write) begin
      pred_enable <= ctrl_merged[0];
      train_enable <= ctrl_merged[1];
    end else if (length_write) begin
      hist_len[length_index] <= length_merged;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_disable <= 8'd0;
    end else if (disable_write) begin
      table_disable <= disable_merged;
    end
  end

endmodule
