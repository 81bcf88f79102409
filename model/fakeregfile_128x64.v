// Simulation model of the platform's fakeregfile_128x64, with the pins of its
// Liberty and LEF views. Reads and writes act on the rising edges of their own
// clocks. A read of the word written on the same edge returns X, as the macro
// gives no defined value then. Verilator has no X, so there the read returns
// the inverted old word, which is just as wrong.

module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input             wen_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:127];
  realtime last_read_time;
  realtime last_write_time;
  reg [6:0] last_read_addr;
  reg [6:0] last_write_addr;

  initial begin
    last_read_time = -1.0;
    last_write_time = -1.0;
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      last_write_time = $realtime;
      last_write_addr = waddr_in;
      if (last_read_time == $realtime && last_read_addr == waddr_in) begin
`ifdef VERILATOR
        rdata_out <= ~mem[waddr_in];
`else
        rdata_out <= 64'bx;
`endif
      end
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      last_read_time = $realtime;
      last_read_addr = raddr_in;
      if (last_write_time == $realtime && last_write_addr == raddr_in) begin
`ifdef VERILATOR
        rdata_out <= ~mem[raddr_in];
`else
        rdata_out <= 64'bx;
`endif
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
