// Four FFT working banks with their port registers and access steering.
module dfe_fft_banks (
  input  logic             clk,                      // gated FFT clock
  input  logic             rst_n,
  input  logic             scan_en,

  // TRANSFORM
  input  logic [3:0]       transform_read,           // per bank
  input  logic [3:0][6:0]  transform_read_address,   // {slot, a[7:2]}
  input  logic [3:0]       transform_write,
  input  logic [3:0][6:0]  transform_write_address,
  input  logic [3:0][31:0] transform_write_data,
  output logic [3:0][31:0] bank_data,                // read data, registered in the wrappers

  // LOAD
  input  logic             load_slot,
  input  logic             load_write,
  input  logic [7:0]       load_index,
  input  logic [31:0]      load_data,

  // UNLOAD
  input  logic             unload_slot,
  input  logic             dm_rd_en,
  input  logic [7:0]       dm_rd_bin,
  output logic [31:0]      fft_rd_data
);

  function automatic logic [1:0] bank_of(input logic [7:0] index);
    bank_of = {^(index & 8'haa), ^(index & 8'h55)};
  endfunction

  logic [1:0] load_bank;
  logic [1:0] unload_bank;

  assign load_bank = bank_of(load_index);
  assign unload_bank = bank_of(dm_rd_bin);

  // PORT REGISTERS
  logic [3:0]       read_enable;
  logic [3:0][7:0]  read_address;
  logic [3:0]       write_enable;
  logic [3:0][7:0]  write_address;
  logic [3:0][31:0] write_data;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_port
    logic unload_here;
    logic load_here;

    assign unload_here = dm_rd_en && (unload_bank == 2'(bank));
    assign load_here = load_write && (load_bank == 2'(bank));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_enable[bank] <= 1'b0;
        write_enable[bank] <= 1'b0;
      end else begin
        read_enable[bank] <= transform_read[bank] || unload_here;
        write_enable[bank] <= transform_write[bank] || load_here;
      end
    end

    always_ff @(posedge clk) begin
      if (transform_read[bank]) begin
        read_address[bank] <= {1'b0, transform_read_address[bank]};
      end else begin
        read_address[bank] <= {1'b0, unload_slot, dm_rd_bin[7:2]};
      end
      if (transform_write[bank]) begin
        write_address[bank] <= {1'b0, transform_write_address[bank]};
        write_data[bank] <= transform_write_data[bank];
      end else begin
        write_address[bank] <= {1'b0, load_slot, load_index[7:2]};
        write_data[bank] <= load_data;
      end
    end

    // A transform owns both ports, so the loader and the demapper never meet it.
    assert property (@(posedge clk) disable iff (!rst_n)
      !(transform_read[bank] && unload_here));
    assert property (@(posedge clk) disable iff (!rst_n)
      !(transform_write[bank] && load_here));
    assert property (@(posedge clk) disable iff (!rst_n)
      !(read_enable[bank] && write_enable[bank] && (read_address[bank] == write_address[bank])));
  end

  // MACROS
  dfe_sram_2p256x32 u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (read_enable[0]),
    .a_addr  (read_address[0]),
    .a_dout  (bank_data[0]),
    .b_men   (write_enable[0]),
    .b_addr  (write_address[0]),
    .b_din   (write_data[0])
  );

  dfe_sram_2p256x32 u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (read_enable[1]),
    .a_addr  (read_address[1]),
    .a_dout  (bank_data[1]),
    .b_men   (write_enable[1]),
    .b_addr  (write_address[1]),
    .b_din   (write_data[1])
  );

  dfe_sram_2p256x32 u_bank2 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (read_enable[2]),
    .a_addr  (read_address[2]),
    .a_dout  (bank_data[2]),
    .b_men   (write_enable[2]),
    .b_addr  (write_address[2]),
    .b_din   (write_data[2])
  );

  dfe_sram_2p256x32 u_bank3 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (read_enable[3]),
    .a_addr  (read_address[3]),
    .a_dout  (bank_data[3]),
    .b_men   (write_enable[3]),
    .b_addr  (write_address[3]),
    .b_din   (write_data[3])
  );

  // UNLOAD DATA
  logic [1:0] unload_bank_address;
  logic [1:0] unload_bank_macro;
  logic [1:0] unload_bank_data;

  always_ff @(posedge clk) begin
    unload_bank_address <= unload_bank;
    unload_bank_macro <= unload_bank_address;
    unload_bank_data <= unload_bank_macro;
  end

  assign fft_rd_data = bank_data[unload_bank_data];

endmodule
