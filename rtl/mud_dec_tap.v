// ============================================================================
// mud_dec_tap.v  Tap macro port registers, capture and writes
// ============================================================================

module mud_dec_tap (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         free_rst_n,

    // pass reads, tap0 even codes and tap1 odd codes
    input  wire [1:0]   read,
    input  wire [7:0]   read_addr,

    // tap write
    input  wire         write_go,
    input  wire [1:0]   write_chan,
    input  wire [6:0]   write_code,
    input  wire [59:0]  write_data,
    output wire         write_done,
    output wire         busy,

    // BIST port selection
    input  wire [1:0]   bist_en,

    // macro pins
    output wire [1:0]   men,
    output wire [1:0]   wen,
    output wire [1:0]   ren,
    output wire [15:0]  addr,
    output wire [63:0]  din,
    input  wire [127:0] dout,

    // capture registers
    output wire [127:0] rdata
);

    // ------------------------------------------------------------------
    // pending write
    // ------------------------------------------------------------------
    reg        write_wait;
    reg        write_odd;
    reg [7:0]  write_addr;
    reg [59:0] write_word;
    reg        write_sent;
    reg        write_end;
    wire       write_issue;

    assign write_issue = write_wait & ~read[write_odd];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_wait <= 1'b0;
            write_sent <= 1'b0;
            write_end  <= 1'b0;
        end else begin
            write_wait <= write_go | (write_wait & ~write_issue);
            write_sent <= write_issue;
            write_end  <= write_sent;
        end
    end

    always @(posedge clk) begin
        if (write_go) begin
            write_odd  <= write_code[0];
            write_addr <= {write_chan, write_code[6:1]};
            write_word <= write_data;
        end
    end

    assign write_done = write_end;
    assign busy       = write_wait | write_sent | write_end;
    assign din        = {4'd0, write_word};

    // ------------------------------------------------------------------
    // port registers
    // ------------------------------------------------------------------
    reg  [1:0]  men_q;
    reg  [1:0]  wen_q;
    reg  [1:0]  ren_q;
    reg  [1:0]  read_done;
    reg  [7:0]  addr0_q;
    reg  [7:0]  addr1_q;
    wire [1:0]  write_hit;
    wire [1:0]  access;

    assign write_hit = {write_issue & write_odd, write_issue & ~write_odd};
    assign access    = read | write_hit;

    // The enables have no asynchronous reset, so a reset never changes a
    // macro input between edges, and a tap write already at the pins is
    // made whole. Every request is 0 in core reset.
    always @(posedge clk) begin
        men_q <= access;
        wen_q <= write_hit;
        ren_q <= read;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_done <= 2'd0;
        else
            read_done <= ren_q;
    end

    always @(posedge clk) begin
        if (access[0]) begin
            addr0_q <= read[0] ? read_addr : write_addr;
        end
        if (access[1]) begin
            addr1_q <= read[1] ? read_addr : write_addr;
        end
    end

    assign men  = men_q;
    assign wen  = wen_q;
    assign ren  = ren_q;
    assign addr = {addr1_q, addr0_q};

    // ------------------------------------------------------------------
    // capture registers
    // ------------------------------------------------------------------
    // Core reset holds read_done low during BIST, so a capture register
    // loads on every cycle while its BIST port is selected.
    reg [63:0] capture0;
    reg [63:0] capture1;

    always @(posedge clk) begin
        if (read_done[0] | bist_en[0]) begin
            capture0 <= dout[63:0];
        end
        if (read_done[1] | bist_en[1]) begin
            capture1 <= dout[127:64];
        end
    end

    assign rdata = {capture1, capture0};

    // ------------------------------------------------------------------
    // design checks
    // ------------------------------------------------------------------
    reg checking;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            checking <= 1'b0;
        else
            checking <= 1'b1;
    end

    always @(posedge clk or negedge free_rst_n) begin
        if (!free_rst_n) begin
        end else if (checking) begin
            assert (!(write_go & busy));
        end
    end

endmodule
