// Left and right row buffers

module sme_part_rowbuf (
  input  logic        clk,
  input  logic        part_clk,
  input  logic        rst_n,
  input  logic        dsp_left_valid,
  input  logic [8:0]  dsp_left_addr,
  input  logic [63:0] dsp_left_data,
  input  logic        dsp_right_valid,
  input  logic [8:0]  dsp_right_addr,
  input  logic [63:0] dsp_right_data,
  input  logic        left_read,
  input  logic [8:0]  left_x,
  input  logic        right_read,
  input  logic [8:0]  right_y,
  output logic        left_write,
  output logic [8:0]  left_write_addr,
  output logic        right_write,
  output logic [8:0]  right_write_addr,
  output logic [63:0] left_pixel,
  output logic        left_zero,
  output logic [63:0] right_pixel
);

  logic [63:0] left_write_data;
  logic [63:0] right_write_data;

  // row copy capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_write <= 1'b0;
      right_write <= 1'b0;
    end else begin
      left_write <= dsp_left_valid;
      right_write <= dsp_right_valid;
    end
  end

  always_ff @(posedge clk) begin
    left_write_addr <= dsp_left_addr;
    left_write_data <= dsp_left_data;
    right_write_addr <= dsp_right_addr;
    right_write_data <= dsp_right_data;
  end

  // memory pairs
  sme_part_bank u_left (
    .clk         (clk),
    .capture_clk (part_clk),
    .rst_n       (rst_n),
    .write       (left_write),
    .write_addr  (left_write_addr),
    .write_data  (left_write_data),
    .read        (left_read),
    .read_addr   (left_x),
    .read_data   (left_pixel)
  );

  sme_part_bank u_right (
    .clk         (clk),
    .capture_clk (part_clk),
    .rst_n       (rst_n),
    .write       (right_write),
    .write_addr  (right_write_addr),
    .write_data  (right_write_data),
    .read        (right_read),
    .read_addr   (right_y),
    .read_data   (right_pixel)
  );

  // zero left pixel
  always_ff @(posedge part_clk) begin
    left_zero <= left_pixel == 64'd0;
  end

endmodule
