// Latency ring of one group, written on clk_bx and read on clk_core.
module latency_ring
  import jodhpur_pkg::*;
(
  input  wire                  clk_bx,
  input  wire                  write_enable,
  input  wire  [ROW_BITS-1:0]  write_address,
  input  wire  [RING_BITS-1:0] write_data,
  input  wire                  clk_core,
  input  wire                  read_enable,
  input  wire  [ROW_BITS-1:0]  read_address,
  output wire  [RING_BITS-1:0] read_data
);

  // THREE WIDE MACROS
  ring_ram_256x32 u_ring0 (
    .write_clk     (clk_bx),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[31:0]),
    .read_clk      (clk_core),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[31:0])
  );

  ring_ram_256x32 u_ring1 (
    .write_clk     (clk_bx),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:32]),
    .read_clk      (clk_core),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:32])
  );

  ring_ram_256x32 u_ring2 (
    .write_clk     (clk_bx),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[95:64]),
    .read_clk      (clk_core),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[95:64])
  );

  // NARROW MACRO
  ring_ram_256x16 u_ring3 (
    .write_clk     (clk_bx),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[111:96]),
    .read_clk      (clk_core),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[111:96])
  );

endmodule
