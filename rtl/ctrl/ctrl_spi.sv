module ctrl_spi (
  input  logic        clk,
  input  logic        rst,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        read_start,
  output logic        read_done,
  output logic        write,
  output logic [6:0]  address,
  output logic [31:0] write_data,
  input  logic [31:0] read_data
);

  // pins, sampled together so MOSI keeps its place against SCK
  // The slave runs through the ctrl_clk reset and starts over whenever the select is high, so an
  // access that begins as the reset pin rises is received whole although ctrl_rst is released
  // about 100 ns later.
  logic sck, select_n, mosi, sck_seen, rising;

  sync_bits #(.WIDTH(3), .RESET_VALUE(3'b010)) pin_sync (
    .clk, .rst(1'b0), .in({spi_sck, spi_cs_n, spi_mosi}), .out({sck, select_n, mosi})
  );

  always_ff @(posedge clk) sck_seen <= sck;

  assign rising = sck && !sck_seen && !select_n;

  // shift register and bit count
  logic [5:0]  bits;
  logic [31:0] shift;
  logic        reading;
  logic [5:0]  bits_next;
  logic [31:0] shift_next;

  assign bits_next  = bits == 6'd63 ? bits : bits + 1'b1;
  assign shift_next = {shift[30:0], mosi};

  always_ff @(posedge clk) begin
    read_start <= 1'b0;
    read_done  <= 1'b0;
    write      <= 1'b0;
    if (select_n) begin
      bits    <= '0;
      reading <= 1'b0;
    end else if (rising) begin
      bits <= bits_next;
      if (bits_next == 6'd8) begin
        reading    <= shift_next[7];
        read_start <= shift_next[7];
      end
      if (bits_next == 6'd40 && !reading) write     <= 1'b1;
      if (bits_next == 6'd48 && reading)  read_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rising) shift <= shift_next;
    if (rising && bits_next == 6'd8) address <= shift_next[6:0];
  end

  assign write_data = shift;

  // read data
  // MISO moves to the next bit as soon as the rising edge of SCK is seen, not on the falling edge.
  // At 10 MHz the falling edge reaches ctrl_clk too late for the next rising edge, and the master
  // has long finished sampling when the bit changes 40 to 80 ns after its rising edge.
  logic [31:0] out_bits;
  logic        out_now;

  assign out_now = reading && bits_next >= 6'd16 && bits_next < 6'd48;

  always_ff @(posedge clk) begin
    if (read_start)             out_bits <= read_data;
    else if (rising && out_now) out_bits <= {out_bits[30:0], 1'b0};
  end

  // the pin is low while the reset holds, which also keeps it known at power-up
  always_ff @(posedge clk or posedge rst) begin
    if (rst)           spi_miso <= 1'b0;
    else if (select_n) spi_miso <= 1'b0;
    else if (rising)   spi_miso <= out_now && out_bits[31];
  end

endmodule
