// Tile buffers and their read scheduling

module cce_tile_buffer
  import cce_pkg::*;
#(
  parameter int NUM_READERS = 6
) (
  input  logic                              clk,
  input  logic                              reset,

  input  logic                              wr_valid,
  input  logic                              wr_buffer,
  input  logic [1:0]                        wr_bank,
  input  logic [7:0]                        wr_addr,
  input  logic [127:0]                      wr_data,

  input  logic [NUM_READERS-1:0]            rd_req,
  input  logic [NUM_READERS-1:0]            rd_buffer,
  input  logic [NUM_READERS-1:0][1:0]       rd_bank,
  input  logic [NUM_READERS-1:0][7:0]       rd_addr,
  output logic [NUM_READERS-1:0]            rd_grant,
  output logic [NUM_READERS-1:0][127:0]     rd_data,

  input  logic                              em_req,
  input  logic                              em_buffer,
  input  logic [3:0]                        em_banks,
  input  logic [3:0][7:0]                   em_addr,
  output logic [3:0][127:0]                 em_data
);

  localparam int N = NUM_READERS;

  logic [1:0][3:0][127:0] bank_rdata;
  logic [1:0][3:0][N-1:0] bank_grant;
  logic [N-1:0][2:0]      reader_select_q;
  logic                   em_buffer_q;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      logic         write_hit;
      logic         emission_hit;
      logic [N-1:0] request;
      logic [N-1:0] above_q;
      logic [N-1:0] upper;
      logic [N-1:0] pick;
      logic [N-1:0] grant;
      logic [7:0]   reader_addr;
      logic         enable;
      logic [7:0]   addr;

      assign write_hit = wr_valid && wr_buffer == 1'(buffer) && wr_bank == 2'(bank);
      assign emission_hit = em_req && em_buffer == 1'(buffer) && em_banks[bank];

      always_comb begin
        for (int reader = 0; reader < N; reader++) begin
          request[reader] = rd_req[reader] && rd_buffer[reader] == 1'(buffer) && rd_bank[reader] == 2'(bank);
        end
      end

      // Grant the readers round robin after the writer and emission
      assign upper = request & above_q;
      assign pick = upper != '0 ? upper & (~upper + N'(1)) : request & (~request + N'(1));
      assign grant = write_hit || emission_hit ? '0 : pick;

      always_ff @(posedge clk) begin
        if (reset) begin
          above_q <= '1;
        end else if (grant != '0) begin
          above_q <= ~((grant << 1) - N'(1));
        end
      end

      always_comb begin
        reader_addr = '0;
        for (int reader = 0; reader < N; reader++) begin
          reader_addr = reader_addr | ({8{grant[reader]}} & rd_addr[reader]);
        end
      end

      assign enable = write_hit || emission_hit || request != '0;
      assign addr = write_hit ? wr_addr : emission_hit ? em_addr[bank] : reader_addr;
      assign bank_grant[buffer][bank] = grant;

      cce_sram_256x128 u_sram (
        .clk   (clk),
        .enable(enable),
        .write (write_hit),
        .addr  (addr),
        .wdata (wr_data),
        .rdata (bank_rdata[buffer][bank])
      );

      // Check that the emission never meets the writer
      assert property (@(posedge clk) disable iff (reset) !(write_hit && emission_hit));
    end
  end

  // Grant each reader in the cycle of its request
  always_comb begin
    for (int reader = 0; reader < N; reader++) begin
      rd_grant[reader] = 1'b0;
      for (int memory = 0; memory < 8; memory++) begin
        rd_grant[reader] = rd_grant[reader] | bank_grant[memory / 4][memory % 4][reader];
      end
    end
  end

  // Route the read data by the memory each reader addressed
  always_ff @(posedge clk) begin
    for (int reader = 0; reader < N; reader++) begin
      reader_select_q[reader] <= {rd_buffer[reader], rd_bank[reader]};
    end
    em_buffer_q <= em_buffer;
  end

  always_comb begin
    for (int reader = 0; reader < N; reader++) begin
      rd_data[reader] = bank_rdata[reader_select_q[reader][2]][reader_select_q[reader][1:0]];
    end
    for (int bank = 0; bank < 4; bank++) begin
      em_data[bank] = bank_rdata[em_buffer_q][bank];
    end
  end

endmodule
