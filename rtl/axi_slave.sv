// AXI4-Lite slave
module axi_slave (
    input  logic        clk,
    input  logic        rst_n,

    // Address bits 1 and 0 are ignored by definition
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [13:0] s_axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [13:0] s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    output logic        write_req,
    output logic [11:0] write_addr,
    output logic [31:0] write_data,
    output logic [3:0]  write_strobe,
    input  logic        write_ack,
    input  logic [1:0]  write_resp,
    output logic        read_req,
    output logic [11:0] read_addr,
    input  logic        read_ack,
    input  logic [31:0] read_data,
    input  logic [1:0]  read_resp
);

    // Write channel state
    logic        awready_q;
    logic        wready_q;
    logic        address_held_q;
    logic        data_held_q;
    logic        write_req_q;
    logic        bvalid_q;
    logic [1:0]  bresp_q;
    logic [11:0] write_addr_q;
    logic [31:0] write_data_q;
    logic [3:0]  write_strobe_q;

    logic address_take;
    logic data_take;
    logic address_held_next;
    logic data_held_next;
    logic write_idle;
    logic write_done;
    logic response_done;

    assign address_take = s_axi_awvalid & awready_q;
    assign data_take = s_axi_wvalid & wready_q;
    assign write_idle = ~write_req_q & ~bvalid_q;
    assign address_held_next = address_held_q | address_take;
    assign data_held_next = data_held_q | data_take;
    assign write_done = write_req_q & write_ack;
    assign response_done = bvalid_q & s_axi_bready;

    // Accept address and data in either order
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            awready_q <= 1'b0;
            wready_q <= 1'b0;
            address_held_q <= 1'b0;
            data_held_q <= 1'b0;
        end else if (response_done) begin
            address_held_q <= 1'b0;
            data_held_q <= 1'b0;
        end else if (write_idle) begin
            awready_q <= ~address_held_next;
            wready_q <= ~data_held_next;
            address_held_q <= address_held_next;
            data_held_q <= data_held_next;
        end
    end

    always_ff @(posedge clk) begin
        if (address_take) begin
            write_addr_q <= s_axi_awaddr[13:2];
        end
        if (data_take) begin
            write_data_q <= s_axi_wdata;
            write_strobe_q <= s_axi_wstrb;
        end
    end

    // Hold the request until the register file acknowledges it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_req_q <= 1'b0;
            bvalid_q <= 1'b0;
            bresp_q <= 2'b00;
        end else begin
            if (write_idle && address_held_next && data_held_next) begin
                write_req_q <= 1'b1;
            end else if (write_done) begin
                write_req_q <= 1'b0;
            end

            if (write_done) begin
                bvalid_q <= 1'b1;
                bresp_q <= write_resp;
            end else if (response_done) begin
                bvalid_q <= 1'b0;
            end
        end
    end

    // Read channel state
    logic        arready_q;
    logic        read_req_q;
    logic        rvalid_q;
    logic [1:0]  rresp_q;
    logic [31:0] rdata_q;
    logic [11:0] read_addr_q;

    logic read_take;
    logic read_done;

    assign read_take = s_axi_arvalid & arready_q;
    assign read_done = read_req_q & read_ack;

    // Take one read and hold its request until acknowledged
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arready_q <= 1'b0;
            read_req_q <= 1'b0;
            rvalid_q <= 1'b0;
            rresp_q <= 2'b00;
        end else begin
            arready_q <= ~read_req_q & ~rvalid_q & ~read_take;

            if (read_take) begin
                read_req_q <= 1'b1;
            end else if (read_done) begin
                read_req_q <= 1'b0;
            end

            if (read_done) begin
                rvalid_q <= 1'b1;
                rresp_q <= read_resp;
            end else if (rvalid_q && s_axi_rready) begin
                rvalid_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_take) begin
            read_addr_q <= s_axi_araddr[13:2];
        end
        if (read_done) begin
            rdata_q <= read_data;
        end
    end

    // Drive the ports from the registers
    assign s_axi_awready = awready_q;
    assign s_axi_wready = wready_q;
    assign s_axi_bvalid = bvalid_q;
    assign s_axi_bresp = bresp_q;
    assign s_axi_arready = arready_q;
    assign s_axi_rvalid = rvalid_q;
    assign s_axi_rresp = rresp_q;
    assign s_axi_rdata = rdata_q;

    assign write_req = write_req_q;
    assign write_addr = write_addr_q;
    assign write_data = write_data_q;
    assign write_strobe = write_strobe_q;
    assign read_req = read_req_q;
    assign read_addr = read_addr_q;

endmodule
