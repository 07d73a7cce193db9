// ============================================================================
// sram_128x64.sv: two-port 128 x 64 register file wrapper
// ============================================================================

module sram_128x64 (
    input  logic        clk,
    input  logic        read_enable,
    input  logic [6:0]  read_addr,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [6:0]  write_addr,
    input  logic [63:0] write_data
);

    // Read and write share one clock, so the macro's two clock pins are tied
    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_addr),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_addr),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
