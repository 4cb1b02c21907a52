// AXI4-Lite slave and register file

module trk_axi_regs #(
    parameter int HYPOTHESES = 4
) (
    input  logic                       clk,
    input  logic                       rst_n,

    input  logic                       s_axi_aresetn,
    input  logic [13:0]                s_axi_awaddr,
    input  logic                       s_axi_awvalid,
    output logic                       s_axi_awready,
    input  logic [31:0]                s_axi_wdata,
    input  logic [3:0]                 s_axi_wstrb,
    input  logic                       s_axi_wvalid,
    output logic                       s_axi_wready,
    output logic [1:0]                 s_axi_bresp,
    output logic                       s_axi_bvalid,
    input  logic                       s_axi_bready,
    input  logic [13:0]                s_axi_araddr,
    input  logic                       s_axi_arvalid,
    output logic                       s_axi_arready,
    output logic [31:0]                s_axi_rdata,
    output logic [1:0]                 s_axi_rresp,
    output logic                       s_axi_rvalid,
    input  logic                       s_axi_rready,

    input  logic                       clear_done,
    input  logic                       tracking,
    input  logic                       sym_stop,
    input  logic                       photon_busy,
    input  logic                       t_end_valid,
    input  logic [HYPOTHESES-1:0]      overrun,
    input  logic [31:0]                accepted_count,
    input  logic [31:0]                dropped_count,
    input  logic [31:0]                tdc_drop_count,
    input  logic [31:0]                pilot_count,
    input  logic [31:0]                data_count,
    input  logic [55:0]                nco_epoch,
    input  logic [39:0]                nco_width,
    input  logic [43:0]                nco_inverse,
    input  logic [31:0]                t_end,
    input  logic [3:0]                 block_index,
    input  logic [7:0]                 commit_count,
    input  logic [15:0]                loop_error,
    input  logic [15:0]                loop_sum_early,
    input  logic [15:0]                loop_sum_late,
    input  logic [15:0]                loop_sum_background,
    input  logic [23:0]                loop_rate,
    input  logic [7:0]                 bank_seq,
    input  logic                       bank_readable,
    input  logic [HYPOTHESES*9-1:0]    peak_bin,
    input  logic [HYPOTHESES*8-1:0]    drain_count,
    input  logic [HYPOTHESES*32-1:0]   peak_count,
    input  logic [HYPOTHESES*32-1:0]   total,
    input  logic [HYPOTHESES*32-1:0]   out_of_window,

    output logic                       cfg_track_en,
    output logic [2:0]                 cfg_track_hyp,
    output logic [6:0]                 cfg_pilot_len,
    output logic [HYPOTHESES*28-1:0]   cfg_offset,
    output logic [31:0]                cfg_epoch_init,
    output logic [39:0]                cfg_width_init,
    output logic [43:0]                cfg_inv_init,
    output logic [3:0]                 cfg_kp_shift,
    output logic [5:0]                 cfg_ki_shift,
    output logic [63:0]                cfg_doppler,
    output logic                       cfg_commit_toggle,
    output logic [HYPOTHESES-1:0]      overrun_clear,

    output logic                       mem_request,
    output logic                       mem_write,
    output logic [9:0]                 mem_address,
    output logic [7:0]                 mem_write_data,
    input  logic [7:0]                 mem_read_data,
    input  logic                       mem_done,

    output logic                       count_request,
    output logic [7:0]                 count_slot,
    input  logic [31:0]                count_data,
    input  logic                       count_done
);

    localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
    localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

    localparam logic [1:0] KIND_ERROR    = 2'd0;
    localparam logic [1:0] KIND_REGISTER = 2'd1;
    localparam logic [1:0] KIND_PILOT    = 2'd2;
    localparam logic [1:0] KIND_COUNT    = 2'd3;

    localparam logic [31:0] BLOCK_ID = 32'h7472_6B01;

    localparam logic [7:0] ADDRESS_ID              = 8'h00;
    localparam logic [7:0] ADDRESS_CONTROL         = 8'h04;
    localparam logic [7:0] ADDRESS_STATUS          = 8'h08;
    localparam logic [7:0] ADDRESS_GAINS           = 8'h0C;
    localparam logic [7:0] ADDRESS_DOPPLER_LO      = 8'h10;
    localparam logic [7:0] ADDRESS_DOPPLER_HI      = 8'h14;
    localparam logic [7:0] ADDRESS_COMMIT          = 8'h18;
    localparam logic [7:0] ADDRESS_EPOCH_INIT      = 8'h20;
    localparam logic [7:0] ADDRESS_WIDTH_INIT_LO   = 8'h24;
    localparam logic [7:0] ADDRESS_WIDTH_INIT_HI   = 8'h28;
    localparam logic [7:0] ADDRESS_INV_INIT_LO     = 8'h2C;
    localparam logic [7:0] ADDRESS_INV_INIT_HI     = 8'h30;
    localparam logic [7:0] ADDRESS_ACCEPTED        = 8'h40;
    localparam logic [7:0] ADDRESS_DROPPED         = 8'h44;
    localparam logic [7:0] ADDRESS_TDC_DROPPED     = 8'h48;
    localparam logic [7:0] ADDRESS_PILOT_COUNT     = 8'h4C;
    localparam logic [7:0] ADDRESS_DATA_COUNT      = 8'h50;
    localparam logic [7:0] ADDRESS_NCO_EPOCH       = 8'h60;
    localparam logic [7:0] ADDRESS_NCO_EPOCH_FRAC  = 8'h64;
    localparam logic [7:0] ADDRESS_NCO_WIDTH_LO    = 8'h68;
    localparam logic [7:0] ADDRESS_NCO_WIDTH_HI    = 8'h6C;
    localparam logic [7:0] ADDRESS_NCO_INV_LO      = 8'h70;
    localparam logic [7:0] ADDRESS_NCO_INV_HI      = 8'h74;
    localparam logic [7:0] ADDRESS_NCO_T_END       = 8'h78;
    localparam logic [7:0] ADDRESS_NCO_BLOCK       = 8'h7C;
    localparam logic [7:0] ADDRESS_LOOP_ERROR      = 8'h80;
    localparam logic [7:0] ADDRESS_LOOP_SUMS       = 8'h84;
    localparam logic [7:0] ADDRESS_LOOP_BACKGROUND = 8'h88;
    localparam logic [7:0] ADDRESS_LOOP_RATE       = 8'h8C;
    localparam logic [7:0] ADDRESS_BANK            = 8'h90;

    localparam logic [2:0] INDEX_INV_OFFSET    = 3'd0;
    localparam logic [2:0] INDEX_PEAK          = 3'd1;
    localparam logic [2:0] INDEX_PEAK_COUNT    = 3'd2;
    localparam logic [2:0] INDEX_TOTAL         = 3'd3;
    localparam logic [2:0] INDEX_OUT_OF_WINDOW = 3'd4;

    // Register file
    logic                        track_en;
    logic [2:0]                  track_hyp;
    logic [6:0]                  pilot_len;
    logic [3:0]                  kp_shift;
    logic [5:0]                  ki_shift;
    logic [63:0]                 doppler;
    logic [31:0]                 epoch_init;
    logic [39:0]                 width_init;
    logic [43:0]                 inv_init;
    logic [HYPOTHESES-1:0][27:0] inv_offset;
    logic                        domain_running;

    // Write channel
    logic        awready_q;
    logic        wready_q;
    logic        aw_held;
    logic        w_held;
    logic        write_fired;
    logic        write_poisoned;
    logic        write_memory_pending;
    logic        write_memory_owner;
    logic        bvalid_q;
    logic [1:0]  bresp_q;
    logic [13:0] awaddr_q;
    logic [31:0] wdata_q;
    logic [3:0]  wstrb_q;

    logic        awready_next;
    logic        wready_next;
    logic        aw_held_next;
    logic        w_held_next;
    logic        write_fired_next;
    logic        write_poisoned_next;
    logic        write_memory_pending_next;
    logic        write_memory_owner_next;
    logic        bvalid_next;
    logic [1:0]  bresp_next;

    // Read channel
    logic        arready_q;
    logic        read_register;
    logic        read_error;
    logic        read_memory_pending;
    logic        read_memory_owner;
    logic        read_count_pending;
    logic        read_count_owner;
    logic        rvalid_q;
    logic [1:0]  rresp_q;
    logic [31:0] rdata_q;
    logic [13:0] araddr_q;

    logic        arready_next;
    logic        read_register_next;
    logic        read_error_next;
    logic        read_memory_pending_next;
    logic        read_memory_owner_next;
    logic        read_count_pending_next;
    logic        read_count_owner_next;
    logic        rvalid_next;
    logic [1:0]  rresp_next;
    logic [31:0] rdata_next;

    // Transfer decode
    logic        aw_take;
    logic        w_take;
    logic        ar_take;
    logic        b_take;
    logic        r_take;
    logic        restarted;
    logic [13:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic [1:0]  write_kind;
    logic [1:0]  read_kind;
    logic [9:0]  read_entry;
    logic        write_fire;
    logic        write_poison;
    logic        write_clean;
    logic        pilot_locked;
    logic        write_to_register;
    logic        write_to_pilot;
    logic        write_refused;
    logic [31:0] register_data;

    // Memory ports
    logic        memory_idle;
    logic        memory_complete;
    logic        read_memory_wants;
    logic        write_memory_wants;
    logic        grant_memory_read;
    logic        grant_memory_write;
    logic        count_idle;
    logic        count_complete;
    logic        read_count_wants;
    logic        grant_count;
    logic        access_open;
    logic        reset_hold;
    logic        reset_hold_next;

    // Classify an address
    function automatic logic [1:0] address_kind(input logic [13:0] address);
        logic [1:0] kind;
        kind = KIND_ERROR;
        if (address[1:0] == 2'b00) begin
            if (address[13:12] == 2'b01) begin
                kind = KIND_PILOT;
            end else if (address[13:10] == 4'b1000) begin
                kind = KIND_COUNT;
            end else if (address[13:8] == 6'd1) begin
                if ((32'(address[7:5]) < HYPOTHESES) && (address[4:2] <= INDEX_OUT_OF_WINDOW)) begin
                    kind = KIND_REGISTER;
                end
            end else if (address[13:8] == 6'd0) begin
                case (address[7:0])
                    ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_STATUS, ADDRESS_GAINS,
                    ADDRESS_DOPPLER_LO, ADDRESS_DOPPLER_HI, ADDRESS_COMMIT,
                    ADDRESS_EPOCH_INIT, ADDRESS_WIDTH_INIT_LO, ADDRESS_WIDTH_INIT_HI,
                    ADDRESS_INV_INIT_LO, ADDRESS_INV_INIT_HI,
                    ADDRESS_ACCEPTED, ADDRESS_DROPPED, ADDRESS_TDC_DROPPED,
                    ADDRESS_PILOT_COUNT, ADDRESS_DATA_COUNT,
                    ADDRESS_NCO_EPOCH, ADDRESS_NCO_EPOCH_FRAC, ADDRESS_NCO_WIDTH_LO,
                    ADDRESS_NCO_WIDTH_HI, ADDRESS_NCO_INV_LO, ADDRESS_NCO_INV_HI,
                    ADDRESS_NCO_T_END, ADDRESS_NCO_BLOCK,
                    ADDRESS_LOOP_ERROR, ADDRESS_LOOP_SUMS, ADDRESS_LOOP_BACKGROUND,
                    ADDRESS_LOOP_RATE, ADDRESS_BANK: begin
                        kind = KIND_REGISTER;
                    end
                    default: begin
                        kind = KIND_ERROR;
                    end
                endcase
            end
        end
        return kind;
    endfunction

    // Handshakes
    // An AXI reset also blocks every handshake at the edge at which it is
    // sampled, because the channel state is then still the old one.
    assign aw_take = s_axi_aresetn && s_axi_awvalid && awready_q;
    assign w_take  = s_axi_aresetn && s_axi_wvalid && wready_q;
    assign ar_take = s_axi_aresetn && s_axi_arvalid && arready_q;
    assign b_take  = bvalid_q && s_axi_bready;
    assign r_take  = rvalid_q && s_axi_rready;

    // First edge after rst_n
    // The channel state survives rst_n, so a transfer that was accepted
    // before it is answered with SLVERR at this edge.
    assign restarted = !domain_running;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            domain_running <= 1'b0;
        end else begin
            domain_running <= 1'b1;
        end
    end

    // Decode the write
    assign write_address = aw_held ? awaddr_q : s_axi_awaddr;
    assign write_data    = w_held ? wdata_q : s_axi_wdata;
    assign write_strobe  = w_held ? wstrb_q : s_axi_wstrb;
    assign write_kind    = address_kind(write_address);

    assign write_fire   = s_axi_aresetn && (aw_held || aw_take) && (w_held || w_take) && !write_fired;
    assign write_poison = write_poisoned || (restarted && (aw_held || w_held));
    assign write_clean  = (write_strobe == 4'b1111) && !write_poison;
    assign pilot_locked = track_en || tracking || photon_busy;

    assign write_to_register = write_fire && write_clean && (write_kind == KIND_REGISTER);
    assign write_to_pilot    = write_fire && write_clean && (write_kind == KIND_PILOT) && !pilot_locked;
    assign write_refused     = write_fire && !write_to_register && !write_to_pilot;

    // Decode the read
    assign read_kind  = address_kind(s_axi_araddr);
    assign read_entry = ar_take ? s_axi_araddr[11:2] : araddr_q[11:2];

    // Arbitrate the memory ports
    // Accesses are made one at a time, the write first. A port takes a new
    // request only after its done has fallen, so a completion left over from
    // before an AXI reset is never taken for a new access.
    assign memory_idle        = !mem_request && !mem_done;
    assign memory_complete    = mem_request && mem_done;
    assign count_idle         = !count_request && !count_done;
    assign count_complete     = count_request && count_done;
    assign access_open        = (mem_request && !mem_done) || (count_request && !count_done);

    assign write_memory_wants = write_to_pilot
        || (write_memory_pending && !restarted && s_axi_aresetn);
    assign read_memory_wants  = (ar_take && (read_kind == KIND_PILOT))
        || (read_memory_pending && !restarted && s_axi_aresetn);
    assign read_count_wants   = (ar_take && (read_kind == KIND_COUNT))
        || (read_count_pending && !restarted && s_axi_aresetn);

    assign grant_memory_write = !access_open && memory_idle && write_memory_wants;
    assign grant_memory_read  = !access_open && memory_idle && read_memory_wants && !write_memory_wants;
    assign grant_count        = !access_open && count_idle && read_count_wants && !write_memory_wants;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_request    <= 1'b0;
            mem_write      <= 1'b0;
            mem_address    <= 10'd0;
            mem_write_data <= 8'd0;
        end else if (memory_complete) begin
            mem_request <= 1'b0;
        end else if (grant_memory_write) begin
            mem_request    <= 1'b1;
            mem_write      <= 1'b1;
            mem_address    <= write_address[11:2];
            mem_write_data <= write_data[7:0];
        end else if (grant_memory_read) begin
            mem_request <= 1'b1;
            mem_write   <= 1'b0;
            mem_address <= read_entry;
        end
    end

    // Slot count port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_request <= 1'b0;
            count_slot    <= 8'd0;
        end else if (count_complete) begin
            count_request <= 1'b0;
        end else if (grant_count) begin
            count_request <= 1'b1;
            count_slot    <= read_entry[7:0];
        end
    end

    // Hold the address channels after an AXI reset
    // No new address is taken until an access started before the reset has
    // completed in clk_core, and its result is dropped.
    assign reset_hold_next = reset_hold && access_open;

    always_ff @(posedge clk) begin
        if (!s_axi_aresetn) begin
            reset_hold <= access_open;
        end else begin
            reset_hold <= reset_hold_next;
        end
    end

    // Next write channel state
    always_comb begin
        aw_held_next              = aw_held || aw_take;
        w_held_next               = w_held || w_take;
        write_fired_next          = write_fired || write_fire;
        write_poisoned_next       = write_poison && !write_fired;
        write_memory_pending_next = write_memory_pending;
        write_memory_owner_next   = write_memory_owner;
        bvalid_next               = bvalid_q;
        bresp_next                = bresp_q;

        if (write_fire) begin
            if (write_to_pilot) begin
                write_memory_pending_next = !grant_memory_write;
                write_memory_owner_next   = grant_memory_write;
            end else begin
                bvalid_next = 1'b1;
                bresp_next  = write_refused ? RESPONSE_SLVERR : RESPONSE_OKAY;
            end
        end

        if (restarted && (write_memory_pending || write_memory_owner)) begin
            write_memory_pending_next = 1'b0;
            write_memory_owner_next   = 1'b0;
            bvalid_next               = 1'b1;
            bresp_next                = RESPONSE_SLVERR;
        end else if (write_memory_pending && grant_memory_write) begin
            write_memory_pending_next = 1'b0;
            write_memory_owner_next   = 1'b1;
        end else if (write_memory_owner && memory_complete) begin
            write_memory_owner_next = 1'b0;
            bvalid_next             = 1'b1;
            bresp_next              = RESPONSE_OKAY;
        end

        if (b_take) begin
            aw_held_next        = 1'b0;
            w_held_next         = 1'b0;
            write_fired_next    = 1'b0;
            write_poisoned_next = 1'b0;
            bvalid_next         = 1'b0;
        end

        awready_next = !aw_held_next && !reset_hold_next;
        wready_next  = !w_held_next;
    end

    // Write channel
    always_ff @(posedge clk) begin
        if (!s_axi_aresetn) begin
            awready_q            <= !access_open;
            wready_q             <= 1'b1;
            aw_held              <= 1'b0;
            w_held               <= 1'b0;
            write_fired          <= 1'b0;
            write_poisoned       <= 1'b0;
            write_memory_pending <= 1'b0;
            write_memory_owner   <= 1'b0;
            bvalid_q             <= 1'b0;
            bresp_q              <= RESPONSE_OKAY;
        end else begin
            awready_q            <= awready_next;
            wready_q             <= wready_next;
            aw_held              <= aw_held_next;
            w_held               <= w_held_next;
            write_fired          <= write_fired_next;
            write_poisoned       <= write_poisoned_next;
            write_memory_pending <= write_memory_pending_next;
            write_memory_owner   <= write_memory_owner_next;
            bvalid_q             <= bvalid_next;
            bresp_q              <= bresp_next;
        end
    end

    always_ff @(posedge clk) begin
        if (aw_take) begin
            awaddr_q <= s_axi_awaddr;
        end
        if (w_take) begin
            wdata_q <= s_axi_wdata;
            wstrb_q <= s_axi_wstrb;
        end
    end

    // Next read channel state
    always_comb begin
        read_register_next       = read_register;
        read_error_next          = read_error;
        read_memory_pending_next = read_memory_pending;
        read_memory_owner_next   = read_memory_owner;
        read_count_pending_next  = read_count_pending;
        read_count_owner_next    = read_count_owner;
        rvalid_next              = rvalid_q && !r_take;
        rresp_next               = rresp_q;
        rdata_next               = rdata_q;

        if (restarted && (read_register || read_memory_pending || read_memory_owner
                          || read_count_pending || read_count_owner)) begin
            read_register_next       = 1'b0;
            read_memory_pending_next = 1'b0;
            read_memory_owner_next   = 1'b0;
            read_count_pending_next  = 1'b0;
            read_count_owner_next    = 1'b0;
            rvalid_next              = 1'b1;
            rresp_next               = RESPONSE_SLVERR;
            rdata_next               = 32'd0;
        end else begin
            if (read_register) begin
                read_register_next = 1'b0;
                rvalid_next        = 1'b1;
                rresp_next         = read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
                rdata_next         = read_error ? 32'd0 : register_data;
            end

            if (read_memory_pending && grant_memory_read) begin
                read_memory_pending_next = 1'b0;
                read_memory_owner_next   = 1'b1;
            end else if (read_memory_owner && memory_complete) begin
                read_memory_owner_next = 1'b0;
                rvalid_next            = 1'b1;
                rresp_next             = RESPONSE_OKAY;
                rdata_next             = {24'd0, mem_read_data};
            end

            if (read_count_pending && grant_count) begin
                read_count_pending_next = 1'b0;
                read_count_owner_next   = 1'b1;
            end else if (read_count_owner && count_complete) begin
                read_count_owner_next = 1'b0;
                rvalid_next           = 1'b1;
                rresp_next            = RESPONSE_OKAY;
                rdata_next            = count_data;
            end

            if (ar_take) begin
                case (read_kind)
                    KIND_PILOT: begin
                        read_memory_pending_next = !grant_memory_read;
                        read_memory_owner_next   = grant_memory_read;
                    end
                    KIND_COUNT: begin
                        read_count_pending_next = !grant_count;
                        read_count_owner_next   = grant_count;
                    end
                    default: begin
                        read_register_next = 1'b1;
                        read_error_next    = (read_kind == KIND_ERROR);
                    end
                endcase
            end
        end

        arready_next = !(read_register_next || read_memory_pending_next || read_memory_owner_next
                         || read_count_pending_next || read_count_owner_next || rvalid_next)
            && !reset_hold_next;
    end

    // Read channel
    always_ff @(posedge clk) begin
        if (!s_axi_aresetn) begin
            arready_q           <= !access_open;
            read_register       <= 1'b0;
            read_error          <= 1'b0;
            read_memory_pending <= 1'b0;
            read_memory_owner   <= 1'b0;
            read_count_pending  <= 1'b0;
            read_count_owner    <= 1'b0;
            rvalid_q            <= 1'b0;
            rresp_q             <= RESPONSE_OKAY;
            rdata_q             <= 32'd0;
        end else begin
            arready_q           <= arready_next;
            read_register       <= read_register_next;
            read_error          <= read_error_next;
            read_memory_pending <= read_memory_pending_next;
            read_memory_owner   <= read_memory_owner_next;
            read_count_pending  <= read_count_pending_next;
            read_count_owner    <= read_count_owner_next;
            rvalid_q            <= rvalid_next;
            rresp_q             <= rresp_next;
            rdata_q             <= rdata_next;
        end
    end

    always_ff @(posedge clk) begin
        if (ar_take) begin
            araddr_q <= s_axi_araddr;
        end
    end

    // Select the register to read
    always_comb begin
        register_data = 32'd0;
        if (araddr_q[13:8] == 6'd0) begin
            case (araddr_q[7:0])
                ADDRESS_ID:              register_data = BLOCK_ID;
                ADDRESS_CONTROL:         register_data = {17'd0, pilot_len, 1'b0, track_hyp, 3'd0, track_en};
                ADDRESS_STATUS:          register_data = {{(24-HYPOTHESES){1'b0}}, overrun, 3'd0, t_end_valid,
                                                          photon_busy, sym_stop, tracking, clear_done};
                ADDRESS_GAINS:           register_data = {18'd0, ki_shift, 4'd0, kp_shift};
                ADDRESS_DOPPLER_LO:      register_data = doppler[31:0];
                ADDRESS_DOPPLER_HI:      register_data = doppler[63:32];
                ADDRESS_EPOCH_INIT:      register_data = epoch_init;
                ADDRESS_WIDTH_INIT_LO:   register_data = width_init[31:0];
                ADDRESS_WIDTH_INIT_HI:   register_data = {24'd0, width_init[39:32]};
                ADDRESS_INV_INIT_LO:     register_data = inv_init[31:0];
                ADDRESS_INV_INIT_HI:     register_data = {20'd0, inv_init[43:32]};
                ADDRESS_ACCEPTED:        register_data = accepted_count;
                ADDRESS_DROPPED:         register_data = dropped_count;
                ADDRESS_TDC_DROPPED:     register_data = tdc_drop_count;
                ADDRESS_PILOT_COUNT:     register_data = pilot_count;
                ADDRESS_DATA_COUNT:      register_data = data_count;
                ADDRESS_NCO_EPOCH:       register_data = nco_epoch[55:24];
                ADDRESS_NCO_EPOCH_FRAC:  register_data = {8'd0, nco_epoch[23:0]};
                ADDRESS_NCO_WIDTH_LO:    register_data = nco_width[31:0];
                ADDRESS_NCO_WIDTH_HI:    register_data = {24'd0, nco_width[39:32]};
                ADDRESS_NCO_INV_LO:      register_data = nco_inverse[31:0];
                ADDRESS_NCO_INV_HI:      register_data = {20'd0, nco_inverse[43:32]};
                ADDRESS_NCO_T_END:       register_data = t_end;
                ADDRESS_NCO_BLOCK:       register_data = {16'd0, commit_count, 4'd0, block_index};
                ADDRESS_LOOP_ERROR:      register_data = {{16{loop_error[15]}}, loop_error};
                ADDRESS_LOOP_SUMS:       register_data = {loop_sum_late, loop_sum_early};
                ADDRESS_LOOP_BACKGROUND: register_data = {16'd0, loop_sum_background};
                ADDRESS_LOOP_RATE:       register_data = {{8{loop_rate[23]}}, loop_rate};
                ADDRESS_BANK:            register_data = {23'd0, bank_readable, bank_seq};
                default:                 register_data = 32'd0;
            endcase
        end else begin
            for (int hypothesis = 0; hypothesis < HYPOTHESES; hypothesis++) begin
                if (32'(araddr_q[7:5]) == hypothesis) begin
                    case (araddr_q[4:2])
                        INDEX_INV_OFFSET:    register_data = {{4{inv_offset[hypothesis][27]}}, inv_offset[hypothesis]};
                        INDEX_PEAK:          register_data = {8'd0, drain_count[hypothesis*8 +: 8], 7'd0,
                                                              peak_bin[hypothesis*9 +: 9]};
                        INDEX_PEAK_COUNT:    register_data = peak_count[hypothesis*32 +: 32];
                        INDEX_TOTAL:         register_data = total[hypothesis*32 +: 32];
                        INDEX_OUT_OF_WINDOW: register_data = out_of_window[hypothesis*32 +: 32];
                        default:             register_data = 32'd0;
                    endcase
                end
            end
        end
    end

    // Register writes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            track_en      <= 1'b0;
            track_hyp     <= 3'd0;
            pilot_len     <= 7'd64;
            kp_shift      <= 4'd2;
            ki_shift      <= 6'd22;
            doppler       <= 64'd0;
            epoch_init    <= 32'd0;
            width_init    <= 40'h00_6400_0000;
            inv_init      <= 44'h28F_5C28_F5C2;
            inv_offset    <= '0;
            overrun_clear <= '0;
        end else if (!s_axi_aresetn) begin
            track_en      <= 1'b0;
            track_hyp     <= 3'd0;
            pilot_len     <= 7'd64;
            kp_shift      <= 4'd2;
            ki_shift      <= 6'd22;
            doppler       <= 64'd0;
            epoch_init    <= 32'd0;
            width_init    <= 40'h00_6400_0000;
            inv_init      <= 44'h28F_5C28_F5C2;
            inv_offset    <= '0;
            overrun_clear <= '0;
        end else begin
            overrun_clear <= '0;
            if (write_to_register) begin
                if (write_address[13:8] == 6'd0) begin
                    case (write_address[7:0])
                        ADDRESS_CONTROL: begin
                            track_en  <= write_data[0];
                            track_hyp <= write_data[6:4];
                            pilot_len <= write_data[14:8];
                        end
                        ADDRESS_STATUS: begin
                            overrun_clear <= write_data[8 +: HYPOTHESES];
                        end
                        ADDRESS_GAINS: begin
                            kp_shift <= write_data[3:0];
                            ki_shift <= write_data[13:8];
                        end
                        ADDRESS_DOPPLER_LO:    doppler[31:0]     <= write_data;
                        ADDRESS_DOPPLER_HI:    doppler[63:32]    <= write_data;
                        ADDRESS_EPOCH_INIT:    epoch_init        <= write_data;
                        ADDRESS_WIDTH_INIT_LO: width_init[31:0]  <= write_data;
                        ADDRESS_WIDTH_INIT_HI: width_init[39:32] <= write_data[7:0];
                        ADDRESS_INV_INIT_LO:   inv_init[31:0]    <= write_data;
                        ADDRESS_INV_INIT_HI:   inv_init[43:32]   <= write_data[11:0];
                        default: begin
                        end
                    endcase
                end else if (write_address[4:2] == INDEX_INV_OFFSET) begin
                    for (int hypothesis = 0; hypothesis < HYPOTHESES; hypothesis++) begin
                        if (32'(write_address[7:5]) == hypothesis) begin
                            inv_offset[hypothesis] <= write_data[27:0];
                        end
                    end
                end
            end
        end
    end

    // Flip the commit toggle
    // It is kept through an AXI reset, which must not look like a commit to
    // the loop filter.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_commit_toggle <= 1'b0;
        end else if (write_to_register && (write_address == {6'd0, ADDRESS_COMMIT})) begin
            cfg_commit_toggle <= !cfg_commit_toggle;
        end
    end

    // Configuration outputs
    assign cfg_track_en   = track_en;
    assign cfg_track_hyp  = (32'(track_hyp) < HYPOTHESES) ? track_hyp : 3'd0;
    assign cfg_pilot_len  = (pilot_len > 7'd64) ? 7'd64 : pilot_len;
    assign cfg_offset     = inv_offset;
    assign cfg_epoch_init = epoch_init;
    assign cfg_width_init = width_init;
    assign cfg_inv_init   = inv_init;
    assign cfg_kp_shift   = kp_shift;
    assign cfg_ki_shift   = ki_shift;
    assign cfg_doppler    = doppler;

    // AXI outputs
    assign s_axi_awready = awready_q;
    assign s_axi_wready  = wready_q;
    assign s_axi_bvalid  = bvalid_q;
    assign s_axi_bresp   = bresp_q;
    assign s_axi_arready = arready_q;
    assign s_axi_rvalid  = rvalid_q;
    assign s_axi_rresp   = rresp_q;
    assign s_axi_rdata   = rdata_q;

endmodule
