// ============================================================================
// ga_banks.sv : reassembly banks with read-wins port arbitration
// ============================================================================
module ga_banks (
  input  logic              clk,

  input  logic [7:0]        read_enable,
  input  logic [7:0][7:0]   read_address,
  output logic [7:0][127:0] read_data,

  input  logic              write_valid,
  input  logic              write_slot,
  input  logic              write_parity,
  input  logic [7:0]        write_address,
  input  logic [255:0]      write_data,
  output logic              write_ready
);

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------
  // A beat writes both group banks of one slot and row parity, so a read of
  // either bank of that pair holds the beat for a cycle.
  logic [2:0]      pair_low;
  logic [2:0]      pair_high;
  logic            pair_read;
  logic            write_accept;
  logic [7:0]      bank_write;
  logic [7:0]      bank_enable;
  logic [7:0][7:0] bank_address;

  assign pair_low     = {write_slot, write_parity, 1'b0};
  assign pair_high    = {write_slot, write_parity, 1'b1};
  assign pair_read    = read_enable[pair_low] | read_enable[pair_high];
  assign write_ready  = ~pair_read;
  assign write_accept = write_valid & write_ready;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_write[bank]   = write_accept & (write_slot == bank[2]) & (write_parity == bank[1]);
      bank_enable[bank]  = read_enable[bank] | bank_write[bank];
      bank_address[bank] = read_enable[bank] ? read_address[bank] : write_address;
    end
  end

  // --------------------------------------------------------------------------
  // Macros, bank = slot*4 + parity*2 + group parity
  // --------------------------------------------------------------------------
  ga_sram_256x128 u_bank_0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data[127:0]),
    .read_data  (read_data[0])
  );

  ga_sram_256x128 u_bank_1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data[255:128]),
    .read_data  (read_data[1])
  );

  ga_sram_256x128 u_bank_2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (write_data[127:0]),
    .read_data  (read_data[2])
  );

  ga_sram_256x128 u_bank_3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (write_data[255:128]),
    .read_data  (read_data[3])
  );

  ga_sram_256x128 u_bank_4 (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (write_data[127:0]),
    .read_data  (read_data[4])
  );

  ga_sram_256x128 u_bank_5 (
    .clk        (clk),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (write_data[255:128]),
    .read_data  (read_data[5])
  );

  ga_sram_256x128 u_bank_6 (
    .clk        (clk),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (write_data[127:0]),
    .read_data  (read_data[6])
  );

  ga_sram_256x128 u_bank_7 (
    .clk        (clk),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (write_data[255:128]),
    .read_data  (read_data[7])
  );

endmodule
