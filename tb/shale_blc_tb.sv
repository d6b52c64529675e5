`timescale 1ns / 1ps

module shale_blc_tb;

    // limits
    localparam logic [3:0] NODE_ID = 4'h5;
    localparam int LATENCY_LIMIT = 24;
    localparam int GAP_LIMIT = 32;
    localparam int ERROR_LIMIT = 5;
    localparam int SETTLE_CYCLES = 40;
    localparam real COMMIT_MARGIN_NS = 300.0;

    // register map
    localparam logic [7:0] CURVE_ADDR = 8'h00;
    localparam logic [7:0] RANGE_ADDR = 8'h40;
    localparam logic [7:0] SPATIAL_ADDR = 8'h80;
    localparam logic [7:0] KERNEL_ADDR = 8'hC0;
    localparam logic [7:0] WIDTH_ADDR = 8'hC8;
    localparam logic [7:0] HEIGHT_ADDR = 8'hC9;
    localparam logic [7:0] RATIO_ADDR = 8'hCA;
    localparam logic [7:0] CTRL_ADDR = 8'hD0;

    // source beats
    localparam logic [1:0] BEAT_PIXEL = 2'd0;
    localparam logic [1:0] BEAT_IDLE = 2'd1;
    localparam logic [1:0] BEAT_RESET = 2'd2;

    localparam int LOAD_FULL = 0;
    localparam int LOAD_GAPS = 1;
    localparam int LOAD_HALF = 2;

    localparam int PICTURE_SCENE = 0;
    localparam int PICTURE_LEVEL = 1;
    localparam int PICTURE_WHITE_TEXT = 2;
    localparam int PICTURE_BLUE_TEXT = 3;
    localparam int PICTURE_RAMP = 4;
    localparam int PICTURE_NOISE = 5;
    localparam int PICTURE_CELLS = 6;

    localparam int SINK_ALWAYS = 0;
    localparam int SINK_RANDOM = 1;
    localparam int SINK_BURSTS = 2;
    localparam int SINK_LOW = 3;
    localparam int SINK_TOGGLE = 4;
    localparam logic [15:0] TOGGLE_PATTERN = 16'b0110_1001_1101_0011;

    // ring packet flags
    localparam logic [3:0] FLAG_NO_CHECK = 4'b0001;
    localparam logic [3:0] FLAG_UNTRACKED = 4'b0010;
    localparam logic [3:0] FLAG_UNSURE = 4'b0100;

    localparam int COMMIT_IDLE = 0;
    localparam int COMMIT_PENDING = 1;

    // power window of runs workload, half_load and idle
    localparam int WINDOW_CYCLES = 2 * 256 * 192;

    // past the filter's tail after a frame, about 5,400 cycles at 1440 x 3200
    localparam int IDLE_SETTLE_CYCLES = 8192;

    // idle cycles after the last pixel of a 128 x 160 frame that bring rst_n to the filter in the cycle in
    // which it raises the frame's last grid write; read off an RTL simulation, so it follows the filter's timing
    localparam int TAIL_WRITE_CYCLES = 134;

    typedef struct packed {
        logic [1:0] kind;
        logic [29:0] data;
        logic user;
        logic last;
        logic clean;
        logic identity;
    } beat_t;

    typedef struct packed {
        logic [29:0] data;
        logic user;
        logic last;
        logic [29:0] source;
        logic identity;
        logic [31:0] accept_cycle;
        logic [15:0] frame;
        logic [11:0] x;
        logic [11:0] y;
    } expected_t;

    typedef struct packed {
        logic reset;
        logic valid;
        logic [7:0] data;
        logic [15:0] tag;
        logic [3:0] flags;
    } ring_beat_t;

    typedef struct packed {
        logic [31:0] cycle;
        logic valid;
        logic [7:0] data;
        logic [7:0] mask;
        logic [1:0] reply;
        logic [15:0] tag;
    } ring_expect_t;

    typedef struct packed {
        logic [7:0] addr;
        logic [15:0] data;
    } staged_write_t;

    // ports
    logic clk;
    logic rst_n;
    logic s_axis_tvalid;
    wire s_axis_tready;
    logic [29:0] s_axis_tdata;
    logic s_axis_tuser;
    logic s_axis_tlast;
    wire m_axis_tvalid;
    logic m_axis_tready;
    wire [29:0] m_axis_tdata;
    wire m_axis_tuser;
    wire m_axis_tlast;
    logic ring_clk;
    logic ring_rst_n;
    logic ring_in_valid;
    logic [7:0] ring_in_data;
    wire ring_out_valid;
    wire [7:0] ring_out_data;
    logic scan_en;
    logic [15:0] scan_in;
    wire [15:0] scan_out;

    shale_blc dut (
        .clk(clk),
        .rst_n(rst_n),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tlast(s_axis_tlast),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tuser(m_axis_tuser),
        .m_axis_tlast(m_axis_tlast),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .ring_node_id(NODE_ID),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    shale_blc_model u_model();

    // bench state
    string test_name;
    int errors;
    real period_ns;
    real clk_high_ns;
    real clk_low_ns;

    beat_t source_queue[$];
    logic [1:0] source_kind;
    logic source_clean;
    logic source_identity;
    bit idle_junk;
    int reset_request;
    bit reset_owned;
    int sink_mode;
    int sink_run;
    bit sink_level;
    int sink_step;

    ring_beat_t ring_queue[$];
    logic [15:0] ring_in_tag;
    logic [3:0] ring_in_flags;
    bit background_reads;
    bit background_random;
    int next_tag;
    int ring_pushed;
    int ring_popped;

    // pixel monitor state
    int cycle;
    real edge_time;
    logic [3:0] rst_history;
    bit clk_release_seen;
    bit clk_reset_acted;
    int clk_arm_cycle;
    int clk_resets;
    bit input_fire;
    expected_t expected_queue[$];
    int sink_ready_run;
    int last_sink_low_cycle;
    int previous_exit_cycle;
    int latency_reference;
    bit output_held;
    logic [31:0] held_word;
    logic previous_ready;
    int ready_falls_idle;
    int frame_serial;
    int frame_pixels;
    bit frame_clean;
    real frame_start_time;
    int frames_completed;
    int frame_end_cycle;
    int last_accept_cycle;
    int early_user_spacing;
    bit gap_open;
    bit gap_sink_ok;
    bit gap_check_enable;
    bit report_gaps;
    bit expect_correction;
    int gap_count;
    int gap_max;
    int tag_x;
    int tag_y;
    int pixels_in;
    int pixels_out;
    int pixels_changed;
    bit measuring;
    int measured_pixels;
    real first_accept_time;
    real last_output_time;

    // ring monitor state
    int ring_cycle;
    logic [3:0] ring_history;
    bit ring_release_seen;
    int ring_arm_cycle;
    ring_expect_t ring_expect[0:3];
    int byte_index;
    logic [3:0] packet_node;
    logic packet_write;
    logic [7:0] packet_addr;
    logic [7:0] packet_high;
    logic [15:0] packet_tag;
    logic [3:0] packet_flags;
    logic [15:0] reply_value;
    logic [15:0] reply_mask;
    logic [7:0] reply_high;
    logic [15:0] read_reply[int];
    int commit_state;
    real commit_time;
    int commit_frame;
    bit refused_flag;
    bit refused_known;
    logic [15:0] staging_mirror[0:255];
    staged_write_t unsure_writes[$];

    // configuration to stage
    int config_curve[0:32];
    int config_range[0:63];
    int config_spatial[0:63];
    int config_kernel[0:5];
    int config_width;
    int config_height;
    int config_ratio;

    // reporting
    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= ERROR_LIMIT)
            $display("ERROR at %0.3f ns: %s", $realtime, message);
        if (errors == ERROR_LIMIT) begin
            $display("stopping after %0d errors", errors);
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    // clocks
    initial begin
        period_ns = 0.941;
        if ($value$plusargs("period_ns=%f", period_ns))
            $display("clk period %0.4f ns", period_ns);
        clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
        clk_low_ns = period_ns - clk_high_ns;
        clk = 1'b0;
        forever begin
            #(clk_low_ns);
            clk = 1'b1;
            #(clk_high_ns);
            clk = 1'b0;
        end
    end

    initial begin
        ring_clk = 1'b0;
        #(3.317);
        forever begin
            #(5.0);
            ring_clk = 1'b1;
            #(5.0);
            ring_clk = 1'b0;
        end
    end

    // pixel source, also the driver of timed rst_n pulses
    always @(posedge clk) begin : source_server
        beat_t beat;
        if (reset_request > 0) begin
            rst_n <= 1'b0;
            reset_request = reset_request - 1;
            reset_owned = 1'b1;
        end else if (reset_owned) begin
            rst_n <= 1'b1;
            reset_owned = 1'b0;
        end
        if (source_kind != BEAT_PIXEL || input_fire || (source_queue.size() > 0 && source_queue[0].kind == BEAT_RESET)) begin
            if (source_queue.size() == 0) begin
                beat.kind = BEAT_IDLE;
                beat.data = idle_junk ? 30'($urandom) : s_axis_tdata;
                beat.user = idle_junk ? 1'($urandom) : 1'b0;
                beat.last = idle_junk ? 1'($urandom) : 1'b0;
                beat.clean = 1'b0;
                beat.identity = 1'b0;
            end else begin
                beat = source_queue.pop_front();
            end
            if (beat.kind == BEAT_RESET)
                rst_n <= 1'b0;
            else if (source_kind == BEAT_RESET && reset_request == 0)
                rst_n <= 1'b1;
            s_axis_tvalid <= (beat.kind == BEAT_PIXEL);
            s_axis_tdata <= beat.data;
            s_axis_tuser <= beat.user;
            s_axis_tlast <= beat.last;
            source_kind <= beat.kind;
            source_clean <= beat.clean;
            source_identity <= beat.identity;
        end
    end

    // pixel sink
    always @(posedge clk) begin : sink_server
        case (sink_mode)
            SINK_ALWAYS:
                m_axis_tready <= 1'b1;
            SINK_LOW:
                m_axis_tready <= 1'b0;
            SINK_RANDOM:
                m_axis_tready <= 1'($urandom);
            SINK_BURSTS: begin
                if (sink_run == 0) begin
                    sink_level = !sink_level;
                    sink_run = sink_level ? $urandom_range(60, 1) : $urandom_range(40, 1);
                end
                sink_run = sink_run - 1;
                m_axis_tready <= sink_level;
            end
            default: begin
                m_axis_tready <= TOGGLE_PATTERN[sink_step % 16];
                sink_step = sink_step + 1;
            end
        endcase
    end

    // ring driver
    always @(posedge ring_clk) begin : ring_driver
        ring_beat_t beat;
        if (ring_queue.size() == 0) begin
            beat.reset = 1'b0;
            beat.valid = 1'b0;
            beat.data = idle_junk ? 8'($urandom) : 8'h00;
            beat.tag = 16'd0;
            beat.flags = 4'd0;
        end else begin
            beat = ring_queue.pop_front();
            ring_popped = ring_popped + 1;
        end
        ring_rst_n <= !beat.reset;
        ring_in_valid <= beat.valid && !beat.reset;
        ring_in_data <= beat.data;
        ring_in_tag <= beat.tag;
        ring_in_flags <= beat.flags;
    end

    // ring traffic in the background
    always @(posedge ring_clk) begin : ring_background
        if (ring_queue.size() < 8) begin
            if (background_reads)
                ring_packet(NODE_ID, 1'b0, background_address(), 16'($urandom), 16'd0, 4'd0, 3'($urandom));
            else if (background_random)
                random_packet();
        end
    end

    function automatic logic [7:0] background_address();
        logic [7:0] pick;
        pick = 8'($urandom);
        if (pick[7:6] == 2'b11)
            pick = 8'hC0 + 8'($urandom_range(16, 0));
        return pick;
    endfunction

    task automatic random_packet();
        logic [3:0] node;
        logic write;
        logic [31:0] bits;
        int index;
        bits = $urandom;
        node = 4'($urandom_range(15, 0));
        write = 1'($urandom);
        if (node == NODE_ID)
            write = 1'b0;
        for (index = 0; index < 4; index = index + 1) begin
            if ($urandom_range(3, 0) == 0)
                ring_push('{reset: 1'b0, valid: 1'b0, data: 8'($urandom), tag: 16'd0, flags: 4'd0});
            case (index)
                0: ring_push('{reset: 1'b0, valid: 1'b1, data: {node, write, bits[2:0]}, tag: 16'd0, flags: 4'd0});
                1: ring_push('{reset: 1'b0, valid: 1'b1, data: bits[15:8], tag: 16'd0, flags: 4'd0});
                2: ring_push('{reset: 1'b0, valid: 1'b1, data: bits[23:16], tag: 16'd0, flags: 4'd0});
                default: ring_push('{reset: 1'b0, valid: 1'b1, data: bits[31:24], tag: 16'd0, flags: 4'd0});
            endcase
        end
    endtask

    // pixel monitor, sampling at the falling edge what the next rising edge takes
    always @(negedge clk)
        pixel_monitor();

    task automatic pixel_monitor();
        expected_t entry;
        logic [29:0] predicted;
        bit accepted;
        bit delivered;
        bit open_before;
        int latency;
        int gap;

        cycle = cycle + 1;
        edge_time = $realtime + clk_low_ns;
        rst_history = {rst_history[2:0], rst_n === 1'b1};
        if (rst_history[1:0] == 2'b01)
            clk_reset_release();

        // no grid write three edges after rst_n is sampled low: two port stages, then the filter's reset
        grid_pin_checks::no_write = !rst_history[3];

        // nothing is judged before the first reset has cleared the handshakes
        if (!rst_history[2])
            clk_reset_acted = 1'b1;
        accepted = clk_reset_acted && (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);
        delivered = clk_reset_acted && (m_axis_tvalid === 1'b1) && (m_axis_tready === 1'b1);
        input_fire = accepted;

        // handshakes while a reset stage is active
        if (!rst_history[2]) begin
            if (s_axis_tready !== 1'b0)
                fail("s_axis_tready is not low while rst_n is applied");
            if (m_axis_tvalid !== 1'b0)
                fail("m_axis_tvalid is not low while rst_n is applied");
        end

        // unknown handshakes
        if (clk_release_seen && cycle >= clk_arm_cycle) begin
            if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1)
                fail("s_axis_tready is unknown after reset");
            if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
                fail("m_axis_tvalid is unknown after reset");
        end

        if (m_axis_tready === 1'b1) begin
            sink_ready_run = sink_ready_run + 1;
        end else begin
            sink_ready_run = 0;
            last_sink_low_cycle = cycle;
            gap_sink_ok = 1'b0;
        end

        // output held until taken
        if (output_held && rst_history[2:0] == 3'b111) begin
            if (m_axis_tvalid !== 1'b1)
                fail("m_axis_tvalid fell before the pixel was taken");
            else if ({m_axis_tdata, m_axis_tuser, m_axis_tlast} !== held_word)
                fail("m_axis data changed before the pixel was taken");
        end
        output_held = clk_reset_acted && (m_axis_tvalid === 1'b1) && (m_axis_tready !== 1'b1);
        held_word = {m_axis_tdata, m_axis_tuser, m_axis_tlast};

        // output pixel
        if (delivered) begin
            if (expected_queue.size() == 0) begin
                fail($sformatf("output pixel %h with no accepted pixel pending (repeated or stale)", m_axis_tdata));
            end else begin
                entry = expected_queue.pop_front();
                if ({m_axis_tdata, m_axis_tuser, m_axis_tlast} !== {entry.data, entry.user, entry.last})
                    fail($sformatf("pixel mismatch in frame %0d at x %0d y %0d: got %h user %b last %b, expected %h user %b last %b",
                                   entry.frame, entry.x, entry.y, m_axis_tdata, m_axis_tuser, m_axis_tlast,
                                   entry.data, entry.user, entry.last));
                else if (entry.identity && m_axis_tdata !== entry.source)
                    fail($sformatf("frame %0d must pass with gain 1.0, but x %0d y %0d changed from %h to %h",
                                   entry.frame, entry.x, entry.y, entry.source, m_axis_tdata));
                latency = cycle - int'(entry.accept_cycle);
                if (latency_reference == 0) begin
                    if (last_sink_low_cycle < int'(entry.accept_cycle) && previous_exit_cycle < int'(entry.accept_cycle)) begin
                        latency_reference = latency;
                        if (latency > LATENCY_LIMIT)
                            fail($sformatf("latency %0d cycles exceeds %0d", latency, LATENCY_LIMIT));
                    end
                end else if (latency < latency_reference) begin
                    fail($sformatf("pixel in frame %0d at x %0d y %0d left after %0d cycles, before the pipeline latency %0d",
                                   entry.frame, entry.x, entry.y, latency, latency_reference));
                end else if (latency != latency_reference && last_sink_low_cycle < int'(entry.accept_cycle)
                             && previous_exit_cycle < int'(entry.accept_cycle) + latency_reference) begin
                    fail($sformatf("pixel in frame %0d at x %0d y %0d took %0d cycles with m_axis_tready high, latency is %0d",
                                   entry.frame, entry.x, entry.y, latency, latency_reference));
                end
                previous_exit_cycle = cycle;
                pixels_out = pixels_out + 1;
                if (m_axis_tdata !== entry.source)
                    pixels_changed = pixels_changed + 1;
                last_output_time = edge_time;
            end
        end

        // s_axis_tready in and between frames
        if (rst_history == 4'b1111) begin
            if (frame_end_cycle == cycle - 1 && s_axis_tready !== 1'b0)
                fail($sformatf("s_axis_tready is high in the cycle after the last pixel of frame %0d", frames_completed));
            if (u_model.frame_open && frame_clean && sink_ready_run >= SETTLE_CYCLES && s_axis_tready !== 1'b1)
                fail($sformatf("s_axis_tready fell inside well-formed frame %0d at x %0d y %0d with m_axis_tready high",
                               frame_serial, tag_x, tag_y));
            if (!u_model.frame_open && previous_ready === 1'b1 && s_axis_tready === 1'b0)
                ready_falls_idle = ready_falls_idle + 1;
        end
        previous_ready = s_axis_tready;

        // gap after a frame
        if (gap_open && cycle > frame_end_cycle) begin
            gap = cycle - frame_end_cycle - 1;
            if (s_axis_tready === 1'b1) begin
                gap_open = 1'b0;
                gap_count = gap_count + 1;
                if (gap > gap_max)
                    gap_max = gap;
                if (report_gaps)
                    $display("gap after frame %0d: %0d cycles", frames_completed, gap);
                if (gap > GAP_LIMIT && gap_check_enable && gap_sink_ok)
                    fail($sformatf("s_axis_tready stayed low %0d cycles after frame %0d", gap, frames_completed));
            end else if (gap > GAP_LIMIT && gap_check_enable && gap_sink_ok) begin
                gap_open = 1'b0;
                fail($sformatf("s_axis_tready still low %0d cycles after frame %0d", gap, frames_completed));
            end
        end

        // input pixel
        if (accepted) begin
            open_before = u_model.frame_open;
            if (open_before && s_axis_tuser)
                early_user_spacing = cycle - last_accept_cycle;
            if (!open_before || s_axis_tuser) begin
                frame_serial = frame_serial + 1;
                frame_pixels = 0;
                frame_clean = source_clean && s_axis_tuser;
                frame_start_time = edge_time;
                tag_x = 0;
                tag_y = 0;
                gap_open = 1'b0;
                if (commit_state == COMMIT_PENDING && edge_time - commit_time < COMMIT_MARGIN_NS)
                    fail("bench: a commit was sent too close to the first pixel of a frame");
            end
            u_model.pixel(s_axis_tdata, s_axis_tuser, s_axis_tlast, predicted);
            entry.data = predicted;
            entry.user = s_axis_tuser;
            entry.last = s_axis_tlast;
            entry.source = s_axis_tdata;
            entry.identity = source_identity;
            entry.accept_cycle = 32'(cycle);
            entry.frame = 16'(frame_serial);
            entry.x = 12'(tag_x);
            entry.y = 12'(tag_y);
            expected_queue.push_back(entry);
            frame_pixels = frame_pixels + 1;
            pixels_in = pixels_in + 1;
            if (measuring) begin
                if (measured_pixels == 0)
                    first_accept_time = edge_time;
                measured_pixels = measured_pixels + 1;
            end
            if (s_axis_tlast) begin
                tag_x = 0;
                tag_y = tag_y + 1;
            end else begin
                tag_x = tag_x + 1;
            end
            if (!u_model.frame_open) begin
                frames_completed = frame_serial;
                frame_end_cycle = cycle;
                gap_open = 1'b1;
                gap_sink_ok = sink_ready_run >= SETTLE_CYCLES;
            end
            last_accept_cycle = cycle;
        end
    endtask

    task automatic clk_reset_release();
        expected_queue.delete();
        u_model.reset_clk();
        gap_open = 1'b0;
        output_held = 1'b0;
        frame_clean = 1'b0;
        frame_end_cycle = 0;
        clk_release_seen = 1'b1;
        clk_arm_cycle = cycle + 2;
        clk_resets = clk_resets + 1;
    endtask

    // ring monitor
    always @(negedge ring_clk)
        ring_monitor();

    task automatic ring_monitor();
        ring_expect_t slot;
        ring_expect_t fresh;
        bit armed;

        ring_cycle = ring_cycle + 1;
        ring_history = {ring_history[2:0], ring_rst_n === 1'b1};
        if (ring_history[1:0] == 2'b10)
            ring_reset_start();
        if (ring_history[1:0] == 2'b01) begin
            ring_release_seen = 1'b1;
            ring_arm_cycle = ring_cycle + 2;
        end
        armed = ring_release_seen && ring_cycle >= ring_arm_cycle;

        if (!ring_history[2] && ring_out_valid !== 1'b0)
            fail("ring_out_valid is not low while ring_rst_n is applied");
        if (armed && ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
            fail("ring_out_valid is unknown after reset");

        // byte forwarded three cycles after it arrived
        slot = ring_expect[ring_cycle % 4];
        if (armed && int'(slot.cycle) == ring_cycle - 3) begin
            if (!slot.valid) begin
                if (ring_out_valid === 1'b1)
                    fail("ring_out_valid is high without a byte three cycles earlier");
                else if (ring_history == 4'b1111 && ring_out_data !== slot.data)
                    fail($sformatf("idle ring byte %h forwarded as %h", slot.data, ring_out_data));
            end else if (ring_history == 4'b1111) begin
                if (ring_out_valid !== 1'b1)
                    fail($sformatf("ring byte %h was not forwarded", slot.data));
                else if ((ring_out_data & slot.mask) !== (slot.data & slot.mask))
                    fail($sformatf("ring byte %h expected, %h forwarded (mask %h)", slot.data, ring_out_data, slot.mask));
                if (slot.reply == 2'd2)
                    reply_high = ring_out_data;
                if (slot.reply == 2'd3 && slot.tag != 16'd0)
                    read_reply[int'(slot.tag)] = {reply_high, ring_out_data};
            end
        end

        // parse the byte the next edge takes
        fresh.cycle = 32'(ring_cycle);
        fresh.valid = (ring_in_valid === 1'b1);
        fresh.data = ring_in_data;
        fresh.mask = 8'hFF;
        fresh.reply = 2'd0;
        fresh.tag = ring_in_tag;
        if (ring_history[0] && ring_in_valid === 1'b1) begin
            case (byte_index)
                0: begin
                    packet_node = ring_in_data[7:4];
                    packet_write = ring_in_data[3];
                    packet_tag = ring_in_tag;
                    packet_flags = ring_in_flags;
                end
                1:
                    packet_addr = ring_in_data;
                2: begin
                    packet_high = ring_in_data;
                    if (packet_node == NODE_ID && !packet_write) begin
                        read_expectation(packet_addr, packet_flags, reply_value, reply_mask);
                        fresh.data = reply_value[15:8];
                        fresh.mask = reply_mask[15:8];
                        fresh.reply = 2'd2;
                        fresh.tag = packet_tag;
                    end
                end
                default: begin
                    if (packet_node == NODE_ID && packet_write)
                        execute_write(packet_addr, {packet_high, ring_in_data}, packet_flags);
                    if (packet_node == NODE_ID && !packet_write) begin
                        fresh.data = reply_value[7:0];
                        fresh.mask = reply_mask[7:0];
                        fresh.reply = 2'd3;
                        fresh.tag = packet_tag;
                    end
                end
            endcase
            byte_index = (byte_index + 1) % 4;
        end
        ring_expect[(ring_cycle + 3) % 4] = fresh;
    endtask

    task automatic ring_reset_start();
        int index;
        u_model.reset_ring();
        byte_index = 0;
        commit_state = COMMIT_IDLE;
        refused_flag = 1'b0;
        refused_known = 1'b1;
        for (index = 0; index < 256; index = index + 1)
            staging_mirror[index] = reset_value(8'(index));
    endtask

    function automatic bit is_register(input logic [7:0] addr);
        return addr <= 8'h20 || (addr >= 8'h40 && addr <= 8'hC5) || (addr >= 8'hC8 && addr <= 8'hCA);
    endfunction

    function automatic logic [15:0] reset_value(input logic [7:0] addr);
        if (addr <= 8'h20)
            return 16'h0400;
        if (addr >= 8'h40 && addr <= 8'hC5)
            return 16'h00FF;
        if (addr == WIDTH_ADDR)
            return 16'd1440;
        if (addr == HEIGHT_ADDR)
            return 16'd3200;
        if (addr == RATIO_ADDR)
            return 16'h0400;
        return 16'h0000;
    endfunction

    task automatic read_expectation(input logic [7:0] addr, input logic [3:0] flags, output logic [15:0] value, output logic [15:0] mask);
        if ((flags & FLAG_NO_CHECK) != 4'd0) begin
            value = 16'd0;
            mask = 16'd0;
        end else if (addr == CTRL_ADDR) begin
            value = {14'd0, refused_flag, 1'b0};
            mask = refused_known ? 16'hFFFE : 16'hFFFC;
        end else if (is_register(addr)) begin
            value = u_model.stage_read(addr);
            mask = 16'hFFFF;
        end else begin
            value = 16'd0;
            mask = 16'hFFFF;
        end
    endtask

    task automatic execute_write(input logic [7:0] addr, input logic [15:0] data, input logic [3:0] flags);
        if (addr == CTRL_ADDR) begin
            if (data[1]) begin
                refused_flag = 1'b0;
                refused_known = 1'b1;
            end
            if (data[0] && (flags & FLAG_UNTRACKED) == 4'd0 && commit_state == COMMIT_IDLE) begin
                u_model.commit();
                commit_state = COMMIT_PENDING;
                commit_time = $realtime;
                commit_frame = u_model.frame_open ? frame_serial : -1;
            end
        end else if (is_register(addr)) begin
            if ((flags & FLAG_UNSURE) != 4'd0) begin
                unsure_writes.push_back('{addr: addr, data: data});
                refused_known = 1'b0;
            end else if (commit_state == COMMIT_PENDING) begin
                if (!(u_model.frame_open && commit_frame == frame_serial))
                    fail("bench: staging write while the commit may have completed");
                refused_flag = 1'b1;
            end else begin
                u_model.stage_write(addr, data);
                staging_mirror[addr] = data;
            end
        end
    endtask

    // ring packets
    task automatic ring_push(input ring_beat_t beat);
        ring_queue.push_back(beat);
        ring_pushed = ring_pushed + 1;
    endtask

    task automatic ring_packet(input logic [3:0] node, input logic write, input logic [7:0] addr, input logic [15:0] data,
                               input logic [15:0] tag, input logic [3:0] flags, input logic [2:0] spare);
        ring_push('{reset: 1'b0, valid: 1'b1, data: {node, write, spare}, tag: tag, flags: flags});
        ring_push('{reset: 1'b0, valid: 1'b1, data: addr, tag: tag, flags: flags});
        ring_push('{reset: 1'b0, valid: 1'b1, data: data[15:8], tag: tag, flags: flags});
        ring_push('{reset: 1'b0, valid: 1'b1, data: data[7:0], tag: tag, flags: flags});
    endtask

    task automatic ring_write(input logic [7:0] addr, input logic [15:0] data);
        ring_packet(NODE_ID, 1'b1, addr, data, 16'd0, 4'd0, 3'd0);
    endtask

    task automatic ring_write_flagged(input logic [7:0] addr, input logic [15:0] data, input logic [3:0] flags);
        ring_packet(NODE_ID, 1'b1, addr, data, 16'd0, flags, 3'd0);
    endtask

    function automatic int new_tag();
        next_tag = (next_tag % 60000) + 1;
        return next_tag;
    endfunction

    task automatic ring_read_start(input logic [7:0] addr, input logic [3:0] flags, output int tag);
        tag = new_tag();
        read_reply.delete(tag);
        ring_packet(NODE_ID, 1'b0, addr, 16'($urandom), 16'(tag), flags, 3'($urandom));
    endtask

    task automatic ring_read_wait(input int tag, output logic [15:0] value);
        int waited;
        waited = 0;
        while (!read_reply.exists(tag) && waited < 4000 + 4 * ring_queue.size()) begin
            @(posedge ring_clk);
            waited = waited + 1;
        end
        if (read_reply.exists(tag)) begin
            value = read_reply[tag];
        end else begin
            value = 16'hxxxx;
            fail("ring read reply never came back");
        end
    endtask

    task automatic ring_read(input logic [7:0] addr, output logic [15:0] value);
        int tag;
        ring_read_start(addr, 4'd0, tag);
        ring_read_wait(tag, value);
    endtask

    task automatic ring_read_expect(input logic [7:0] addr, input logic [15:0] expected);
        logic [15:0] value;
        ring_read(addr, value);
        if (value !== expected)
            fail($sformatf("register %h reads %h, expected %h", addr, value, expected));
    endtask

    task automatic ring_idle();
        int target;
        target = ring_pushed;
        while (ring_popped < target)
            @(posedge ring_clk);
        repeat (4) @(posedge ring_clk);
    endtask

    task automatic ring_reset(input int cycles);
        repeat (cycles)
            ring_push('{reset: 1'b1, valid: 1'b0, data: 8'h00, tag: 16'd0, flags: 4'd0});
    endtask

    // configuration
    function automatic logic [15:0] config_value(input logic [7:0] addr);
        if (addr <= 8'h20)
            return 16'(config_curve[addr[5:0]]);
        if (addr >= RANGE_ADDR && addr < SPATIAL_ADDR)
            return 16'(config_range[addr[5:0]]);
        if (addr >= SPATIAL_ADDR && addr < KERNEL_ADDR)
            return 16'(config_spatial[addr[5:0]]);
        if (addr >= KERNEL_ADDR && addr <= 8'hC5)
            return 16'(config_kernel[addr[2:0]]);
        if (addr == WIDTH_ADDR)
            return 16'(config_width);
        if (addr == HEIGHT_ADDR)
            return 16'(config_height);
        return 16'(config_ratio);
    endfunction

    task automatic config_defaults();
        int index;
        for (index = 0; index <= 32; index = index + 1)
            config_curve[index] = 1024;
        for (index = 0; index < 64; index = index + 1) begin
            config_range[index] = 255;
            config_spatial[index] = 255;
        end
        for (index = 0; index < 6; index = index + 1)
            config_kernel[index] = 255;
        config_width = 1440;
        config_height = 3200;
        config_ratio = 1024;
    endtask

    // dark bases get up to twice the gain, narrow range kernel, smooth spatial falloff
    task automatic config_scene(input int width, input int height);
        int index;
        for (index = 0; index <= 32; index = index + 1)
            config_curve[index] = 2048 - 32 * index;
        for (index = 0; index < 64; index = index + 1) begin
            config_range[index] = (index < 16) ? 255 - 16 * index : 0;
            config_spatial[index] = 255 - 4 * index;
        end
        config_kernel[0] = 255;
        config_kernel[1] = 200;
        config_kernel[2] = 150;
        config_kernel[3] = 110;
        config_kernel[4] = 80;
        config_kernel[5] = 50;
        config_width = width;
        config_height = height;
        config_ratio = 1536;
    endtask

    // writes every register whose staged value differs
    task automatic stage_config();
        int index;
        logic [7:0] addr;
        for (index = 0; index <= 8'hCA; index = index + 1) begin
            addr = 8'(index);
            if (is_register(addr) && staging_mirror[addr] !== config_value(addr)) begin
                ring_write(addr, config_value(addr));
                staging_mirror[addr] = config_value(addr);
            end
        end
    endtask

    task automatic commit_now();
        ring_write(CTRL_ADDR, 16'h0001);
        ring_idle();
    endtask

    task automatic poll_commit_done();
        logic [15:0] value;
        int polls;
        polls = 0;
        value = 16'h0001;
        while (value[0] !== 1'b0 && polls < 400) begin
            ring_read(CTRL_ADDR, value);
            polls = polls + 1;
        end
        if (value[0] !== 1'b0)
            fail("CTRL bit 0 never returned to 0 after a commit");
        commit_state = COMMIT_IDLE;
    endtask

    task automatic commit_and_wait();
        ring_write(CTRL_ADDR, 16'h0001);
        poll_commit_done();
    endtask

    // pictures
    function automatic logic [31:0] mix(input int x, input int y, input int seed);
        logic [31:0] hash;
        hash = 32'(x) * 32'h9E3779B1 ^ 32'(y) * 32'h85EBCA77 ^ 32'(seed) * 32'hC2B2AE3D;
        hash = hash ^ (hash >> 15);
        hash = hash * 32'h2C1B3C6D;
        hash = hash ^ (hash >> 12);
        return hash;
    endfunction

    function automatic logic [9:0] clip(input int value);
        if (value < 0)
            return 10'd0;
        if (value > 1023)
            return 10'd1023;
        return 10'(value);
    endfunction

    function automatic bit text_stroke(input int x, input int y, input int seed);
        logic [31:0] hash;
        hash = mix(x / 2, y / 2, seed + 7);
        if ((y % 16) < 3 || (y % 16) >= 13 || (x % 9) >= 6)
            return 1'b0;
        return hash[0] || (x % 9) == 0 || (y % 16) == 3;
    endfunction

    function automatic logic [29:0] picture(input int kind, input int seed, input int x, input int y);
        logic [31:0] hash;
        int noise;
        int level;
        int red;
        int green;
        int blue;
        hash = mix(x, y, seed);
        noise = int'(hash[5:0]) - 32;
        case (kind)
            PICTURE_SCENE: begin
                level = 80 + ((x * 3 + y * 2 + seed * 53) % 600);
                if ((((x + seed * 16) / 48) % 3) == 1 && ((y / 40) % 2) == 0)
                    level = 40 + int'(hash[9:6]);
                if (((x / 64) + (y / 64) + seed) % 4 == 3)
                    level = 900 + int'(hash[9:6]);
                red = level + noise;
                green = level + noise / 2 + (x * 7) % 64 - 32;
                blue = level - noise + (y * 5) % 64 - 32;
            end
            PICTURE_LEVEL: begin
                level = seed + (x + y) % 48 - 24;
                red = level + noise / 2;
                green = level - noise / 4;
                blue = level + noise / 4;
            end
            PICTURE_WHITE_TEXT: begin
                level = text_stroke(x, y, seed) ? 1023 : 150 + noise / 8;
                red = level;
                green = level;
                blue = level;
            end
            PICTURE_BLUE_TEXT: begin
                if (text_stroke(x, y, seed)) begin
                    red = 0;
                    green = 0;
                    blue = 1023;
                end else begin
                    red = 1023;
                    green = 1023 + noise / 8;
                    blue = 1023;
                end
            end
            PICTURE_CELLS: begin
                level = (((x / 32) + (y / 32) + seed) % 2 == 1) ? 860 : 90;
                red = level + noise / 4;
                green = level + noise / 8;
                blue = level - noise / 4;
            end
            PICTURE_RAMP: begin
                level = (((x / 32) + 5 * (y / 32) + seed) * 173 + (x % 32) * 3 + (y % 32)) % 1024;
                red = level + noise / 4;
                green = level;
                blue = level - noise / 4;
            end
            default: begin
                red = int'(hash[9:0]);
                green = int'(hash[19:10]);
                blue = int'(hash[29:20]);
            end
        endcase
        return {clip(red), clip(green), clip(blue)};
    endfunction

    // source queue
    task automatic push_idle(input int cycles);
        beat_t beat;
        beat.kind = BEAT_IDLE;
        beat.data = 30'd0;
        beat.user = 1'b0;
        beat.last = 1'b0;
        beat.clean = 1'b0;
        beat.identity = 1'b0;
        repeat (cycles) begin
            if (idle_junk) begin
                beat.data = 30'($urandom);
                beat.user = 1'($urandom);
                beat.last = 1'($urandom);
            end
            source_queue.push_back(beat);
        end
    endtask

    task automatic push_pixel(input logic [29:0] data, input bit clean, input bit identity);
        beat_t beat;
        beat.kind = BEAT_PIXEL;
        beat.data = data;
        beat.user = 1'b0;
        beat.last = 1'b0;
        beat.clean = clean;
        beat.identity = identity;
        source_queue.push_back(beat);
    endtask

    task automatic push_clk_reset(input int cycles);
        beat_t beat;
        beat.kind = BEAT_RESET;
        beat.data = 30'd0;
        beat.user = 1'b0;
        beat.last = 1'b0;
        beat.clean = 1'b0;
        beat.identity = 1'b0;
        repeat (cycles)
            source_queue.push_back(beat);
    endtask

    task automatic push_line(input int length, input int y, input int kind, input int seed, input bit user,
                             input bit clean, input bit identity, input int load);
        beat_t beat;
        int x;
        for (x = 0; x < length; x = x + 1) begin
            beat.kind = BEAT_PIXEL;
            beat.data = picture(kind, seed, x, y);
            beat.user = user && x == 0;
            beat.last = (x == length - 1);
            beat.clean = clean;
            beat.identity = identity;
            source_queue.push_back(beat);
            if (load == LOAD_GAPS && $urandom_range(7, 0) == 0)
                push_idle($urandom_range(3, 1));
        end
        if (load == LOAD_HALF)
            push_idle(length);
    endtask

    task automatic push_frame(input int width, input int height, input int kind, input int seed, input int load, input bit identity);
        int y;
        for (y = 0; y < height; y = y + 1)
            push_line(width, y, kind, seed, y == 0, 1'b1, identity, load);
    endtask

    task automatic push_random_beats(input int count, inout int line_position, inout int line_length);
        beat_t beat;
        repeat (count) begin
            if ($urandom_range(9, 0) < 4) begin
                beat.kind = BEAT_IDLE;
            end else begin
                beat.kind = BEAT_PIXEL;
                line_position = line_position + 1;
            end
            beat.data = 30'($urandom);
            beat.user = beat.kind == BEAT_PIXEL && $urandom_range(2999, 0) == 0;
            beat.last = beat.kind == BEAT_PIXEL && line_position >= line_length;
            beat.clean = 1'b0;
            beat.identity = 1'b0;
            if (beat.last) begin
                line_position = 0;
                line_length = ($urandom_range(7, 0) == 0) ? $urandom_range(200, 1) : 128;
            end
            source_queue.push_back(beat);
        end
    endtask

    // waits
    task automatic wait_frame_pixels(input int serial, input int count);
        while (frame_serial < serial || (frame_serial == serial && frame_pixels < count))
            @(posedge clk);
    endtask

    task automatic wait_frame_done(input int serial);
        while (frames_completed < serial && frame_serial <= serial)
            @(posedge clk);
    endtask

    task automatic wait_source_empty();
        while (source_queue.size() > 0 || source_kind == BEAT_PIXEL || source_kind == BEAT_RESET)
            @(posedge clk);
    endtask

    task automatic drain();
        int waited;
        wait_source_empty();
        sink_mode = SINK_ALWAYS;
        waited = 0;
        while (expected_queue.size() > 0 && waited < 2000) begin
            @(posedge clk);
            waited = waited + 1;
        end
        if (expected_queue.size() > 0)
            fail($sformatf("%0d accepted pixels never left the block", expected_queue.size()));
        repeat (64) @(posedge clk);
    endtask

    task automatic pulse_clk_reset(input int cycles);
        reset_request = cycles;
        while (reset_request > 0 || reset_owned)
            @(posedge clk);
    endtask

    task automatic measure_start();
        measuring = 1'b1;
        measured_pixels = 0;
    endtask

    task automatic report_throughput();
        real elapsed;
        elapsed = last_output_time - first_accept_time + period_ns;
        $display("%0d pixels in %0.1f ns", measured_pixels, elapsed);
        $display("FIGURE gpixels_per_s %0.4f", measured_pixels / elapsed);
    endtask

    task automatic report_window(input real start_time);
        $display("FIGURE activity_start_ns %0.1f", start_time);
        $display("FIGURE activity_end_ns %0.1f", start_time + WINDOW_CYCLES * period_ns);
    endtask

    // start-up
    // rst_n is held until the ring reset has acted, so no unknown crosses into clk
    task automatic power_up();
        push_clk_reset(160);
        ring_reset(8);
        while (!clk_release_seen || !ring_release_seen)
            @(posedge ring_clk);
        repeat (4) @(posedge ring_clk);
    endtask

    task automatic configure(input int width, input int height);
        config_scene(width, height);
        stage_config();
        commit_and_wait();
    endtask

    // sustained full-rate frames
    task automatic run_workload();
        int base;
        real window_start;
        configure(256, 192);
        idle_junk = 1'b0;
        base = frame_serial;
        measure_start();
        push_frame(256, 192, PICTURE_SCENE, 1, LOAD_FULL, 1'b1);
        push_frame(256, 192, PICTURE_SCENE, 2, LOAD_FULL, 1'b0);
        push_frame(256, 192, PICTURE_SCENE, 3, LOAD_FULL, 1'b0);
        wait_frame_pixels(base + 2, 1);
        window_start = frame_start_time;
        drain();
        report_throughput();
        $display("FIGURE latency_cycles %0d", latency_reference);
        report_window(window_start);
    endtask

    // random, burst and toggling m_axis_tready
    task automatic run_sink_random();
        int base;
        configure(128, 160);
        base = frame_serial;
        push_frame(128, 160, PICTURE_SCENE, 4, LOAD_FULL, 1'b1);
        wait_frame_pixels(base + 1, 1000);
        sink_mode = SINK_RANDOM;
        push_frame(128, 160, PICTURE_SCENE, 5, LOAD_GAPS, 1'b0);
        push_frame(128, 160, PICTURE_NOISE, 6, LOAD_FULL, 1'b0);
        wait_frame_pixels(base + 2, 1);
        sink_mode = SINK_BURSTS;
        wait_frame_pixels(base + 3, 1);
        sink_mode = SINK_TOGGLE;
        wait_source_empty();
        drain();
    endtask

    // back-to-back minimum panels with luma steps
    task automatic run_min_panel();
        configure(128, 160);
        report_gaps = 1'b1;
        push_frame(128, 160, PICTURE_LEVEL, 150, LOAD_FULL, 1'b1);
        push_frame(128, 160, PICTURE_LEVEL, 850, LOAD_FULL, 1'b0);
        push_frame(128, 160, PICTURE_LEVEL, 150, LOAD_FULL, 1'b0);
        push_frame(128, 160, PICTURE_SCENE, 9, LOAD_FULL, 1'b0);

        // pauses that put the last grid writes of a frame on the window loads of the next
        push_idle(73);
        push_frame(128, 160, PICTURE_SCENE, 10, LOAD_FULL, 1'b0);
        push_idle(61);
        push_frame(128, 160, PICTURE_RAMP, 11, LOAD_FULL, 1'b0);
        drain();
        if (gap_count < 4)
            fail($sformatf("only %0d frame gaps measured", gap_count));
        $display("FIGURE frame_gap_cycles %0d", gap_max);
    endtask

    // configuration changes between back-to-back frames
    task automatic change_during(input int serial);
        wait_frame_pixels(serial, 1500);
        poll_commit_done();
        stage_config();
        commit_now();
        if (!u_model.frame_open || frame_serial != serial || frame_pixels > 12000)
            fail("bench: commit did not land early in the frame");
    endtask

    task automatic run_config_change();
        int base;
        int index;
        configure(128, 160);
        base = frame_serial;
        push_frame(128, 160, PICTURE_SCENE, 11, LOAD_FULL, 1'b1);
        push_frame(128, 160, PICTURE_SCENE, 12, LOAD_FULL, 1'b0);
        push_frame(128, 160, PICTURE_RAMP, 13, LOAD_FULL, 1'b0);
        push_frame(128, 160, PICTURE_SCENE, 14, LOAD_FULL, 1'b0);
        push_frame(160, 160, PICTURE_SCENE, 15, LOAD_FULL, 1'b1);
        push_frame(160, 160, PICTURE_RAMP, 16, LOAD_FULL, 1'b0);

        config_kernel[0] = 40;
        config_kernel[1] = 255;
        config_kernel[2] = 10;
        config_kernel[3] = 200;
        config_kernel[4] = 0;
        config_kernel[5] = 255;
        change_during(base + 1);

        for (index = 0; index < 64; index = index + 1)
            config_range[index] = (index < 5) ? 255 - 50 * index : 0;
        change_during(base + 2);

        config_ratio = 512;
        change_during(base + 3);

        config_width = 160;
        change_during(base + 4);

        for (index = 0; index < 64; index = index + 1)
            config_spatial[index] = (index < 40) ? 250 - 6 * index : 0;
        config_ratio = 1800;
        change_during(base + 5);

        wait_source_empty();
        poll_commit_done();
        drain();
    endtask

    // text pages, extreme curve, zero spatial weights
    task automatic run_text_extremes();
        int base;
        int index;
        config_scene(128, 160);
        for (index = 0; index < 64; index = index + 1)
            config_range[index] = (index < 4) ? 255 - 60 * index : 0;
        config_ratio = 1024;
        stage_config();
        commit_and_wait();
        base = frame_serial;
        push_frame(128, 160, PICTURE_WHITE_TEXT, 21, LOAD_FULL, 1'b1);
        push_frame(128, 160, PICTURE_WHITE_TEXT, 22, LOAD_FULL, 1'b0);
        push_frame(128, 160, PICTURE_BLUE_TEXT, 23, LOAD_FULL, 1'b0);
        push_frame(128, 160, PICTURE_BLUE_TEXT, 24, LOAD_FULL, 1'b0);
        push_frame(128, 160, PICTURE_RAMP, 25, LOAD_FULL, 1'b0);
        push_frame(128, 160, PICTURE_RAMP, 26, LOAD_FULL, 1'b0);
        push_frame(128, 160, PICTURE_RAMP, 27, LOAD_FULL, 1'b1);

        for (index = 0; index <= 32; index = index + 1)
            config_curve[index] = (index % 2 == 0) ? 4095 : 0;
        config_curve[7] = 4095;
        config_curve[20] = 3072;
        config_ratio = 2047;
        change_during(base + 4);

        for (index = 0; index < 64; index = index + 1)
            config_spatial[index] = 0;
        change_during(base + 6);

        wait_source_empty();
        poll_commit_done();
        drain();
    endtask

    // register ring
    task automatic run_ring();
        int base;
        int index;
        int tags[$];
        int tag;
        int first_accepted;
        int accepted_count;
        int falls;
        logic [15:0] value;
        logic [15:0] old_value;
        logic [15:0] new_value;
        staged_write_t pending_writes[$];
        staged_write_t write;

        // reset values and every address
        ring_read_expect(CURVE_ADDR, 16'h0400);
        ring_read_expect(8'h20, 16'h0400);
        ring_read_expect(RANGE_ADDR, 16'h00FF);
        ring_read_expect(8'hBF, 16'h00FF);
        ring_read_expect(8'hC5, 16'h00FF);
        ring_read_expect(WIDTH_ADDR, 16'd1440);
        ring_read_expect(HEIGHT_ADDR, 16'd3200);
        ring_read_expect(RATIO_ADDR, 16'h0400);
        ring_read_expect(CTRL_ADDR, 16'h0000);
        ring_read_expect(8'h21, 16'h0000);
        ring_read_expect(8'hC6, 16'h0000);
        for (index = 0; index < 256; index = index + 1)
            ring_read_start(8'(index), 4'd0, tag);
        ring_idle();

        // field widths, size limits and unmapped addresses
        ring_write(WIDTH_ADDR, 16'hFFFF);
        ring_read_expect(WIDTH_ADDR, 16'd1440);
        ring_write(WIDTH_ADDR, 16'h0001);
        ring_read_expect(WIDTH_ADDR, 16'd128);
        ring_write(WIDTH_ADDR, 16'd1439);
        ring_read_expect(WIDTH_ADDR, 16'd1436);
        ring_write(WIDTH_ADDR, 16'd131);
        ring_read_expect(WIDTH_ADDR, 16'd128);
        ring_write(HEIGHT_ADDR, 16'hFFFF);
        ring_read_expect(HEIGHT_ADDR, 16'd3200);
        ring_write(HEIGHT_ADDR, 16'd163);
        ring_read_expect(HEIGHT_ADDR, 16'd160);
        ring_write(HEIGHT_ADDR, 16'd3199);
        ring_read_expect(HEIGHT_ADDR, 16'd3196);
        ring_write(8'h05, 16'hFFFF);
        ring_read_expect(8'h05, 16'h0FFF);
        ring_write(8'h43, 16'h1234);
        ring_read_expect(8'h43, 16'h0034);
        ring_write(8'hC3, 16'hABCD);
        ring_read_expect(8'hC3, 16'h00CD);
        ring_write(RATIO_ADDR, 16'hFFFF);
        ring_read_expect(RATIO_ADDR, 16'h07FF);
        ring_write(8'h21, 16'hBEEF);
        ring_write(8'hC6, 16'h1111);
        ring_write(8'hCB, 16'h2222);
        ring_write(8'hD1, 16'h3333);
        ring_write(8'hFF, 16'h4444);
        ring_read_expect(8'h21, 16'h0000);
        ring_read_expect(8'hC6, 16'h0000);
        ring_read_expect(8'hCB, 16'h0000);
        ring_read_expect(8'hD1, 16'h0000);
        ring_read_expect(8'hFF, 16'h0000);

        // packets for other nodes pass unchanged and change nothing here
        ring_packet(4'h3, 1'b1, WIDTH_ADDR, 16'h0200, 16'd0, 4'd0, 3'b101);
        ring_packet(4'hA, 1'b0, 8'h00, 16'hDEAD, 16'd0, 4'd0, 3'b010);
        ring_packet(4'h6, 1'b1, CTRL_ADDR, 16'h0001, 16'd0, 4'd0, 3'b111);
        ring_packet(4'h4, 1'b1, 8'h05, 16'h0123, 16'd0, 4'd0, 3'b000);
        ring_read_expect(WIDTH_ADDR, 16'd128);
        ring_read_expect(8'h05, 16'h0FFF);
        ring_read_expect(CTRL_ADDR, 16'h0000);
        for (index = 0; index < 256; index = index + 1)
            staging_mirror[index] = u_model.stage_read(8'(index));

        // frames, with a commit whose pending window takes back-to-back writes
        configure(128, 160);
        base = frame_serial;
        push_frame(128, 160, PICTURE_SCENE, 31, LOAD_FULL, 1'b1);
        push_frame(128, 160, PICTURE_SCENE, 32, LOAD_FULL, 1'b0);
        wait_frame_pixels(base + 2, 1000);
        config_curve[2] = 3000;
        config_curve[9] = 600;
        config_ratio = 1200;
        stage_config();
        ring_idle();
        wait_frame_pixels(base + 2, 128 * 160 - int'(4200.0 / period_ns));
        ring_write(CTRL_ADDR, 16'h0001);
        ring_write(CTRL_ADDR, 16'h0001);
        unsure_writes.delete();
        for (index = 0; index <= 8'hCA; index = index + 1) begin
            if (is_register(8'(index)) && index != int'(WIDTH_ADDR) && index != int'(HEIGHT_ADDR)) begin
                new_value = (u_model.stage_read(8'(index)) + 16'd1 + 16'(index % 5)) & ((index <= 8'h20) ? 16'h0FFF : (index == int'(RATIO_ADDR)) ? 16'h07FF : 16'h00FF);
                ring_write_flagged(8'(index), new_value, FLAG_UNSURE);
            end
        end
        ring_idle();
        if (frames_completed < base + 2)
            fail("bench: the pending window did not end during the write burst");
        for (index = 0; index < unsure_writes.size(); index = index + 1) begin
            ring_read_start(unsure_writes[index].addr, FLAG_NO_CHECK, tag);
            tags.push_back(tag);
        end
        first_accepted = -1;
        accepted_count = 0;
        for (index = 0; index < unsure_writes.size(); index = index + 1) begin
            ring_read_wait(tags[index], value);
            old_value = u_model.stage_read(unsure_writes[index].addr);
            if (value === unsure_writes[index].data) begin
                if (first_accepted < 0)
                    first_accepted = index;
                accepted_count = accepted_count + 1;
                pending_writes.push_back(unsure_writes[index]);
            end else if (value !== old_value) begin
                fail($sformatf("register %h reads %h after the pending window, neither old %h nor new %h",
                               unsure_writes[index].addr, value, old_value, unsure_writes[index].data));
            end
        end
        if (first_accepted < 1 || accepted_count != unsure_writes.size() - first_accepted)
            fail($sformatf("writes around the end of a pending commit: %0d accepted from index %0d of %0d, not a tail",
                           accepted_count, first_accepted, unsure_writes.size()));
        $display("pending window: %0d writes refused, %0d accepted after the commit", unsure_writes.size() - accepted_count, accepted_count);
        ring_read(CTRL_ADDR, value);
        if (value !== 16'h0002)
            fail($sformatf("CTRL reads %h after refused writes, expected 0002", value));
        commit_state = COMMIT_IDLE;
        refused_flag = 1'b1;
        refused_known = 1'b1;
        ring_write(CTRL_ADDR, 16'h0002);
        ring_read_expect(CTRL_ADDR, 16'h0000);

        // the active copy holds the commit's values only
        push_frame(128, 160, PICTURE_SCENE, 33, LOAD_FULL, 1'b0);
        wait_frame_pixels(base + 3, 10);
        while (pending_writes.size() > 0) begin
            write = pending_writes.pop_front();
            u_model.stage_write(write.addr, write.data);
            staging_mirror[write.addr] = write.data;
        end
        for (index = 0; index < 256; index = index + 1)
            staging_mirror[index] = u_model.stage_read(8'(index));

        // refused write sets the flag while the frame is open, unmapped writes do not
        wait_frame_pixels(base + 3, 2000);
        ring_write(CTRL_ADDR, 16'h0001);
        ring_write(8'h21, 16'h0123);
        ring_write(8'h3F, 16'h0456);
        ring_write(8'hC6, 16'h0789);
        ring_write(8'hC7, 16'h0ABC);
        ring_idle();
        ring_read(CTRL_ADDR, value);
        if (value !== 16'h0001)
            fail($sformatf("CTRL reads %h during a pending commit after unmapped writes, expected 0001", value));
        ring_write(8'h07, 16'h0123);
        ring_idle();
        ring_read(CTRL_ADDR, value);
        if (value !== 16'h0003)
            fail($sformatf("CTRL reads %h during a pending commit after a refused write, expected 0003", value));
        wait_frame_done(base + 3);
        poll_commit_done();
        ring_read_expect(CTRL_ADDR, 16'h0002);

        // commit in vertical blanking, with the flag cleared by the same write
        repeat (200) @(posedge clk);
        for (index = 0; index <= 32; index = index + 1)
            config_curve[index] = 1024 + 40 * (32 - index);
        for (index = 0; index < 256; index = index + 1)
            staging_mirror[index] = u_model.stage_read(8'(index));
        stage_config();
        falls = ready_falls_idle;
        ring_write(CTRL_ADDR, 16'h0003);
        poll_commit_done();
        ring_read_expect(CTRL_ADDR, 16'h0000);
        if (ready_falls_idle == falls)
            fail("s_axis_tready did not fall for a commit made while waiting for a frame");
        push_frame(128, 160, PICTURE_SCENE, 34, LOAD_FULL, 1'b0);
        wait_source_empty();
        drain();

        // rst_n alone, then a commit with a new height before the first frame
        pulse_clk_reset(4);
        repeat (20) @(posedge clk);
        config_height = 192;
        stage_config();
        commit_and_wait();
        push_frame(128, 192, PICTURE_RAMP, 35, LOAD_FULL, 1'b1);
        drain();
        if (frames_completed != base + 5)
            fail($sformatf("bench: expected %0d frames to complete, saw %0d", base + 5, frames_completed));
    endtask

    // rst_n alone
    task automatic run_clk_reset();
        int base;
        int offset;
        int low_run;
        int releases;
        int start_serial;
        configure(128, 160);
        base = frame_serial;
        background_reads = 1'b1;
        push_frame(128, 160, PICTURE_SCENE, 41, LOAD_FULL, 1'b1);
        push_frame(128, 160, PICTURE_SCENE, 42, LOAD_FULL, 1'b0);

        // a commit pending across the reset is loaded before the next frame
        wait_frame_pixels(base + 2, 3000);
        config_curve[4] = 3500;
        config_ratio = 1900;
        stage_config();
        commit_now();

        // reset with pixels held in the output buffer
        wait_frame_pixels(base + 2, 6000);
        sink_mode = SINK_LOW;
        low_run = 0;
        while (low_run < 10) begin
            @(posedge clk);
            low_run = (s_axis_tready === 1'b0) ? low_run + 1 : 0;
        end
        repeat (7) @(posedge clk);
        releases = clk_resets;
        source_queue.delete();
        push_clk_reset(4);
        push_frame(128, 160, PICTURE_SCENE, 43, LOAD_FULL, 1'b1);
        push_frame(128, 160, PICTURE_RAMP, 44, LOAD_FULL, 1'b0);

        // reset that meets the last grid write of the frame's filter tail
        push_idle(TAIL_WRITE_CYCLES);
        push_clk_reset(4);
        while (clk_resets == releases)
            @(posedge clk);
        sink_mode = SINK_ALWAYS;
        wait_frame_pixels(base + 3, 200);
        poll_commit_done();
        wait_source_empty();
        drain();
        if (frames_completed != base + 4)
            fail($sformatf("bench: expected %0d frames to complete, saw %0d", base + 4, frames_completed));

        // minimum-length reset at each step of a pixel's way through the block
        pulse_clk_reset(4);
        repeat (40) @(posedge clk);
        for (offset = -2; offset <= latency_reference + 4; offset = offset + 1) begin
            sink_mode = (offset % 4 == 3) ? SINK_RANDOM : SINK_ALWAYS;
            start_serial = frame_serial;
            push_line(48, 0, PICTURE_NOISE, 100 + offset, 1'b1, 1'b0, 1'b1, LOAD_FULL);
            push_line(48, 1, PICTURE_NOISE, 100 + offset, 1'b0, 1'b0, 1'b1, LOAD_GAPS);
            wait_frame_pixels(start_serial + 1, 16);
            repeat (offset + 2) @(posedge clk);
            pulse_clk_reset(4);
            drain();
        end

        // the frame left open takes the commit at the next TUSER
        background_reads = 1'b0;
        start_serial = frame_serial;
        push_line(20, 0, PICTURE_NOISE, 99, 1'b1, 1'b0, 1'b1, LOAD_FULL);
        wait_frame_pixels(start_serial + 1, 20);
        commit_now();
        if (!u_model.frame_open)
            fail("bench: no frame open for the commit");
        repeat (400) @(posedge clk);
        push_frame(128, 160, PICTURE_SCENE, 45, LOAD_FULL, 1'b1);
        wait_frame_pixels(start_serial + 2, 100);
        poll_commit_done();
        drain();
    endtask

    // ring_rst_n alone while frames stream
    task automatic stage_small(input int ratio);
        int index;
        config_defaults();
        for (index = 0; index < 16; index = index + 1)
            config_curve[index] = 2600 - 100 * index;
        config_width = 128;
        config_height = 160;
        config_ratio = ratio;
        stage_config();
    endtask

    task automatic run_ring_reset();
        int base;
        int bytes;
        int index;
        int serial;
        int offset;
        logic [15:0] packet_data;

        stage_small(1400);
        commit_and_wait();
        base = frame_serial;
        for (index = 0; index < 11; index = index + 1)
            push_frame(128, 160, (index % 2 == 0) ? PICTURE_SCENE : PICTURE_RAMP, 50 + index, LOAD_FULL, index == 0);

        // reset inside and just after a packet, next packet in the first cycle after
        wait_frame_pixels(base + 1, 500);
        for (bytes = 1; bytes <= 7; bytes = bytes + 1) begin
            packet_data = 16'h0100 + 16'(bytes);
            ring_push('{reset: 1'b0, valid: 1'b1, data: {NODE_ID, 1'b1, 3'b000}, tag: 16'd0, flags: 4'd0});
            if (bytes > 1)
                ring_push('{reset: 1'b0, valid: 1'b1, data: 8'h14, tag: 16'd0, flags: 4'd0});
            if (bytes > 2)
                ring_push('{reset: 1'b0, valid: 1'b1, data: packet_data[15:8], tag: 16'd0, flags: 4'd0});
            if (bytes > 3)
                ring_push('{reset: 1'b0, valid: 1'b1, data: packet_data[7:0], tag: 16'd0, flags: 4'd0});
            for (index = 4; index < bytes; index = index + 1)
                ring_push('{reset: 1'b0, valid: 1'b0, data: 8'($urandom), tag: 16'd0, flags: 4'd0});
            ring_reset(4);
            ring_write(8'h15, 16'h0200 + 16'(bytes));
            ring_read_expect(8'h15, 16'h0200 + 16'(bytes));
            ring_read_expect(8'h14, 16'h0400);
            ring_read_expect(CTRL_ADDR, 16'h0000);
        end
        stage_small(1400);
        ring_idle();

        // a pending commit withdrawn by the ring reset, at two points of the request
        for (offset = 1; offset <= 5; offset = offset + 4) begin
            wait_frame_pixels(base + 1 + (offset + 3) / 4, 2000);
            stage_small(700);
            ring_idle();
            ring_write(CTRL_ADDR, 16'h0001);
            for (index = 0; index < offset; index = index + 1)
                ring_push('{reset: 1'b0, valid: 1'b0, data: 8'h00, tag: 16'd0, flags: 4'd0});
            ring_reset(4);
            ring_read_expect(CTRL_ADDR, 16'h0000);
            stage_small(1400);
            ring_idle();
        end

        // ring reset stepped through a commit taken at a frame end; the commit carries the active values,
        // so loaded and withdrawn look alike and only a torn load shows in the next frame
        gap_check_enable = 1'b0;
        for (serial = base + 3; serial <= base + 10; serial = serial + 1) begin
            offset = 11 * (serial - base - 3) - 11;
            wait_frame_pixels(serial, 128 * 160 - 1200);
            ring_write_flagged(CTRL_ADDR, 16'h0001, FLAG_UNTRACKED);
            ring_idle();
            if (offset < 0) begin
                wait_frame_pixels(serial, 128 * 160 + offset);
            end else begin
                while (frames_completed < serial)
                    @(posedge clk);
                repeat (offset) @(posedge clk);
            end
            ring_reset(4);
            ring_idle();
            stage_small(1400);
            ring_idle();
            ring_read_expect(CTRL_ADDR, 16'h0000);
        end
        wait_source_empty();
        drain();
        gap_check_enable = 1'b1;
    endtask

    // both resets from random traffic
    task automatic run_both_resets();
        int base;
        int stop_cycle;
        int line_position;
        int line_length;
        int releases;
        configure(128, 160);
        idle_junk = 1'b1;
        reset_request = 0;
        reset_owned = 1'b0;
        sink_mode = SINK_RANDOM;
        background_random = 1'b1;
        line_position = 0;
        line_length = 128;
        stop_cycle = cycle + 3000 + $urandom_range(9000, 0);
        while (cycle < stop_cycle) begin
            if (source_queue.size() < 64)
                push_random_beats(64, line_position, line_length);
            @(posedge clk);
        end
        $display("both resets after %0d random pixels", pixels_in);
        background_random = 1'b0;
        releases = clk_resets;
        source_queue.delete();
        ring_popped = ring_popped + ring_queue.size();
        ring_queue.delete();
        push_clk_reset(4);
        ring_reset(4);
        while (clk_resets == releases || ring_queue.size() > 0)
            @(posedge clk);
        sink_mode = SINK_ALWAYS;
        repeat (8) @(posedge ring_clk);
        config_scene(128, 160);
        stage_config();
        commit_and_wait();
        base = frame_serial;
        push_frame(128, 160, PICTURE_SCENE, 61, LOAD_FULL, 1'b1);
        push_frame(128, 160, PICTURE_SCENE, 62, LOAD_FULL, 1'b0);
        drain();
        if (frames_completed != base + 2)
            fail("frames after the resets did not complete");
    endtask

    // pending commit, old frame ended by a TUSER after the given idle cycles
    // The old frame's last pixel is grey 200 at x 47, y 12. Its taps read range entries 6 and 41 of the
    // cell picture's grid (0 to 2, 31 and 33 after a flat range table) and spatial entries 1 and 63,
    // where the tables that the caller stages move its output by at least 49 codes.
    task automatic early_user_commit(input int gap, input int seed);
        int serial;
        int x;
        int y;
        serial = frame_serial + 1;
        for (y = 0; y < 12; y = y + 1)
            push_line(128, y, PICTURE_CELLS, seed, y == 0, 1'b1, 1'b0, LOAD_FULL);
        for (x = 0; x < 47; x = x + 1)
            push_pixel(picture(PICTURE_CELLS, seed, x, 12), 1'b1, 1'b0);
        push_pixel({3{10'd200}}, 1'b1, 1'b0);
        push_idle(gap);
        push_frame(128, 160, PICTURE_CELLS, seed + 2, LOAD_FULL, 1'b1);

        // stage in the frame before, commit in the old frame
        stage_config();
        ring_idle();
        if (frame_serial >= serial)
            fail("bench: staging ran into the old frame");
        wait_frame_pixels(serial, 64);
        if (!u_model.grid_valid)
            fail("bench: the old frame is not corrected");
        commit_now();
        if (!u_model.frame_open || frame_serial != serial)
            fail("bench: commit did not land in the old frame");

        wait_frame_pixels(serial + 1, 1);
        if (early_user_spacing != gap + 1)
            fail($sformatf("bench: TUSER taken %0d cycles after the old frame's last pixel, not %0d",
                           early_user_spacing, gap + 1));
        poll_commit_done();
    endtask

    // malformed frames and recovery
    task automatic run_malformed();
        int y;
        int length;
        int index;
        configure(132, 164);
        push_frame(132, 164, PICTURE_SCENE, 71, LOAD_FULL, 1'b1);
        push_frame(132, 164, PICTURE_SCENE, 72, LOAD_FULL, 1'b0);
        for (y = 0; y < 164; y = y + 1) begin
            length = (y == 10) ? 100 : (y == 20) ? 150 : (y == 30) ? 2100 : 132;
            push_line(length, y, PICTURE_SCENE, 73, y == 0, 1'b0, 1'b0, LOAD_FULL);
        end
        for (y = 0; y < 40; y = y + 1)
            push_line(132, y, PICTURE_RAMP, 74, y == 0, 1'b1, 1'b1, LOAD_FULL);
        push_frame(132, 164, PICTURE_SCENE, 75, LOAD_FULL, 1'b1);
        for (y = 0; y < 3; y = y + 1)
            push_line(132, y, PICTURE_SCENE, 76, 1'b0, 1'b0, 1'b0, LOAD_FULL);
        push_frame(132, 164, PICTURE_SCENE, 77, LOAD_FULL, 1'b1);
        push_frame(132, 164, PICTURE_RAMP, 78, LOAD_FULL, 1'b0);
        drain();

        // early TUSER with a pending commit, range table then spatial table
        config_scene(128, 160);
        for (index = 0; index <= 32; index = index + 1)
            config_curve[index] = 3072 - 64 * index;
        config_kernel[1] = 16;
        config_kernel[2] = 8;
        config_kernel[3] = 4;
        config_kernel[4] = 2;
        config_kernel[5] = 1;
        config_ratio = 1024;
        stage_config();
        commit_and_wait();
        push_frame(128, 160, PICTURE_CELLS, 80, LOAD_FULL, 1'b1);
        wait_frame_pixels(frame_serial + 1, 1);

        for (index = 0; index < 64; index = index + 1)
            config_range[index] = 255;
        early_user_commit(0, 80);
        for (index = 0; index < 16; index = index + 1)
            config_range[index] = 255 - 16 * index;
        for (index = 16; index < 64; index = index + 1)
            config_range[index] = 0;
        early_user_commit(1, 82);
        for (index = 0; index < 64; index = index + 1)
            config_range[index] = 255;
        early_user_commit(2, 84);

        for (index = 0; index < 64; index = index + 1)
            config_spatial[index] = 3 + 4 * index;
        early_user_commit(0, 86);
        for (index = 0; index < 64; index = index + 1)
            config_spatial[index] = 255 - 4 * index;
        early_user_commit(1, 88);
        for (index = 0; index < 64; index = index + 1)
            config_spatial[index] = 3 + 4 * index;
        early_user_commit(2, 90);
        drain();
    endtask

    // half load in line bursts
    task automatic run_half_load();
        int base;
        real window_start;
        configure(256, 192);
        idle_junk = 1'b0;
        base = frame_serial;
        push_frame(256, 192, PICTURE_SCENE, 1, LOAD_FULL, 1'b1);
        push_frame(256, 192, PICTURE_SCENE, 2, LOAD_HALF, 1'b0);
        wait_frame_pixels(base + 2, 1);
        window_start = frame_start_time;
        drain();
        report_window(window_start);
    endtask

    // idle after one frame
    task automatic run_idle();
        real window_start;
        expect_correction = 1'b0;
        configure(256, 192);
        idle_junk = 1'b0;
        push_frame(256, 192, PICTURE_SCENE, 1, LOAD_FULL, 1'b1);
        drain();
        window_start = edge_time;
        repeat (IDLE_SETTLE_CYCLES) @(posedge clk);
        grid_pin_checks::no_enable <= 1'b1;
        repeat (WINDOW_CYCLES - IDLE_SETTLE_CYCLES) @(posedge clk);
        grid_pin_checks::no_enable <= 1'b0;
        if (pixels_out != pixels_in)
            fail("pixels appeared while the source was idle");
        report_window(window_start);
    endtask

    // run selection
    initial begin
        errors = 0;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = 30'd0;
        s_axis_tuser = 1'b0;
        s_axis_tlast = 1'b0;
        m_axis_tready = 1'b0;
        ring_in_valid = 1'b0;
        ring_in_data = 8'd0;
        ring_in_tag = 16'd0;
        ring_in_flags = 4'd0;
        scan_en = 1'b0;
        scan_in = 16'd0;
        source_kind = BEAT_RESET;
        source_clean = 1'b0;
        source_identity = 1'b0;
        idle_junk = 1'b1;
        sink_mode = SINK_ALWAYS;
        sink_run = 0;
        sink_level = 1'b0;
        sink_step = 0;
        background_reads = 1'b0;
        background_random = 1'b0;
        next_tag = 0;
        ring_pushed = 0;
        ring_popped = 0;
        cycle = 0;
        edge_time = 0.0;
        rst_history = 4'b1111;
        clk_release_seen = 1'b0;
        clk_reset_acted = 1'b0;
        clk_arm_cycle = 0;
        clk_resets = 0;
        input_fire = 1'b0;
        sink_ready_run = 0;
        last_sink_low_cycle = 0;
        previous_exit_cycle = 0;
        latency_reference = 0;
        output_held = 1'b0;
        held_word = 32'd0;
        previous_ready = 1'b0;
        ready_falls_idle = 0;
        frame_serial = 0;
        frame_pixels = 0;
        frame_clean = 1'b0;
        frame_start_time = 0.0;
        frames_completed = 0;
        frame_end_cycle = 0;
        last_accept_cycle = 0;
        early_user_spacing = 0;
        gap_open = 1'b0;
        gap_sink_ok = 1'b0;
        gap_check_enable = 1'b1;
        report_gaps = 1'b0;
        expect_correction = 1'b1;
        gap_count = 0;
        gap_max = 0;
        tag_x = 0;
        tag_y = 0;
        pixels_in = 0;
        pixels_out = 0;
        pixels_changed = 0;
        measuring = 1'b0;
        measured_pixels = 0;
        first_accept_time = 0.0;
        last_output_time = 0.0;
        ring_cycle = 0;
        ring_history = 4'b1111;
        ring_release_seen = 1'b0;
        ring_arm_cycle = 0;
        for (int index = 0; index < 4; index = index + 1)
            ring_expect[index] = '0;
        byte_index = 0;
        packet_node = 4'd0;
        packet_write = 1'b0;
        packet_addr = 8'd0;
        packet_high = 8'd0;
        packet_tag = 16'd0;
        packet_flags = 4'd0;
        reply_value = 16'd0;
        reply_mask = 16'd0;
        reply_high = 8'd0;
        commit_state = COMMIT_IDLE;
        commit_time = 0.0;
        commit_frame = -1;
        refused_flag = 1'b0;
        refused_known = 1'b1;
        for (int index = 0; index < 256; index = index + 1)
            staging_mirror[index] = reset_value(8'(index));
        config_defaults();
        grid_pin_checks::no_enable = 1'b0;
        grid_pin_checks::no_write = 1'b0;
        grid_pin_checks::faults = 0;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        $display("run %s", test_name);
        fork
            begin
                #(test_time_limit(test_name));
                fail($sformatf("watchdog: run %s did not finish in time", test_name));
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        power_up();
        if (test_name == "workload")
            run_workload();
        else if (test_name == "sink_random")
            run_sink_random();
        else if (test_name == "min_panel")
            run_min_panel();
        else if (test_name == "config_change")
            run_config_change();
        else if (test_name == "text_extremes")
            run_text_extremes();
        else if (test_name == "ring")
            run_ring();
        else if (test_name == "clk_reset")
            run_clk_reset();
        else if (test_name == "ring_reset")
            run_ring_reset();
        else if (test_name == "both_resets")
            run_both_resets();
        else if (test_name == "malformed")
            run_malformed();
        else if (test_name == "half_load")
            run_half_load();
        else if (test_name == "idle")
            run_idle();
        else
            fail($sformatf("unknown run %s", test_name));

        drain();
        $display("%0d pixels in, %0d out, %0d changed by the gain, %0d frames, latency %0d, longest gap %0d, %0d clk resets",
                 pixels_in, pixels_out, pixels_changed, frame_serial, latency_reference, gap_max, clk_resets);
        if (pixels_out == 0)
            fail("no pixel was checked");
        if (pixels_changed == 0 && expect_correction)
            fail("no pixel was corrected, so the gain path went unchecked");
        if (grid_pin_checks::faults != 0)
            fail($sformatf("grid macro pins broke a rule %0d times", grid_pin_checks::faults));
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    function automatic real test_time_limit(input string name);
        if (name == "workload" || name == "half_load" || name == "idle")
            return 600000.0;
        return 500000.0;
    endfunction

endmodule
