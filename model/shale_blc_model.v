`include "shale_blc_params.vh"

module shale_blc_model #(
    parameter TAPS_X = `SHALE_TAPS_X,
    parameter TAPS_Y = `SHALE_TAPS_Y
);

    localparam MAX_WIDTH = 1440;
    localparam MAX_HEIGHT = 3200;
    localparam MAX_CELLS = 45 * 100;
    localparam MAX_X = 2047;

    // staging copy
    reg [11:0] staging_curve [0:32];
    reg [7:0] staging_range [0:63];
    reg [7:0] staging_spatial [0:63];
    reg [7:0] staging_kernel [0:5];
    reg [10:0] staging_width;
    reg [11:0] staging_height;
    reg [10:0] staging_ratio;
    reg commit_pending;

    // active copy
    integer active_curve [0:32];
    integer active_range [0:63];
    integer active_spatial [0:63];
    integer active_kernel [0:5];
    integer active_width;
    integer active_height;
    integer active_ratio;

    // frame state
    reg frame_open;
    reg frame_well_formed;
    reg last_frame_well_formed;
    reg grid_valid;
    integer frame_count;
    integer cur_x;
    integer cur_y;

    // measured grid
    reg [9:0] luma [0:MAX_WIDTH*MAX_HEIGHT-1];
    integer cell_mean [0:MAX_CELLS-1];
    integer base [0:MAX_CELLS-1];
    integer cell_gain [0:MAX_CELLS-1];
    integer grid_width;
    integer grid_height;
    integer grid_cols;
    integer grid_rows;

    function integer magnitude(input integer value);
        begin
            magnitude = (value < 0) ? -value : value;
        end
    endfunction

    function integer limit(input integer value, input integer low, input integer high);
        begin
            if (value < low)
                limit = low;
            else if (value > high)
                limit = high;
            else
                limit = value;
        end
    endfunction

    function [10:0] legal_width(input [10:0] value);
        integer width;
        begin
            width = limit({21'd0, value[10:2], 2'b00}, 128, MAX_WIDTH);
            legal_width = width[10:0];
        end
    endfunction

    function [11:0] legal_height(input [11:0] value);
        integer height;
        begin
            height = limit({20'd0, value[11:2], 2'b00}, 160, MAX_HEIGHT);
            legal_height = height[11:0];
        end
    endfunction

    function integer range_weight(input integer first, input integer second);
        integer entry;
        begin
            entry = active_range[magnitude(first - second) >> 4];
            range_weight = (entry == 0) ? 1 : entry;
        end
    endfunction

    function integer spatial_weight(input integer distance);
        begin
            spatial_weight = (distance <= 63) ? active_spatial[distance] : 0;
        end
    endfunction

    function integer kernel_class(input integer row_offset, input integer col_offset);
        integer row_step;
        integer col_step;
        begin
            row_step = magnitude(row_offset);
            col_step = magnitude(col_offset);
            case (row_step + col_step)
                0: kernel_class = 0;
                1: kernel_class = 1;
                2: kernel_class = (row_step == 1) ? 2 : 3;
                3: kernel_class = 4;
                default: kernel_class = 5;
            endcase
        end
    endfunction

    function [9:0] scale(input integer component, input integer gain);
        integer product;
        begin
            product = limit((component * gain + 512) >> 10, 0, 1023);
            scale = product[9:0];
        end
    endfunction

    // reset values
    task reset_staging;
        integer index;
        begin
            for (index = 0; index <= 32; index = index + 1)
                staging_curve[index] = 12'h400;
            for (index = 0; index < 64; index = index + 1) begin
                staging_range[index] = 8'hff;
                staging_spatial[index] = 8'hff;
            end
            for (index = 0; index < 6; index = index + 1)
                staging_kernel[index] = 8'hff;
            staging_width = MAX_WIDTH;
            staging_height = MAX_HEIGHT;
            staging_ratio = 11'h400;
        end
    endtask

    task reset_active;
        integer index;
        begin
            for (index = 0; index <= 32; index = index + 1)
                active_curve[index] = 1024;
            for (index = 0; index < 64; index = index + 1) begin
                active_range[index] = 255;
                active_spatial[index] = 255;
            end
            for (index = 0; index < 6; index = index + 1)
                active_kernel[index] = 255;
            active_width = MAX_WIDTH;
            active_height = MAX_HEIGHT;
            active_ratio = 1024;
        end
    endtask

    task load_active;
        integer index;
        begin
            for (index = 0; index <= 32; index = index + 1)
                active_curve[index] = {20'd0, staging_curve[index]};
            for (index = 0; index < 64; index = index + 1) begin
                active_range[index] = {24'd0, staging_range[index]};
                active_spatial[index] = {24'd0, staging_spatial[index]};
            end
            for (index = 0; index < 6; index = index + 1)
                active_kernel[index] = {24'd0, staging_kernel[index]};
            active_width = {21'd0, staging_width};
            active_height = {20'd0, staging_height};
            active_ratio = {21'd0, staging_ratio};
        end
    endtask

    task reset_clk;
        begin
            reset_active;
            frame_open = 1'b0;
            frame_well_formed = 1'b0;
            last_frame_well_formed = 1'b0;
            grid_valid = 1'b0;
            frame_count = 0;
            cur_x = 0;
            cur_y = 0;
            grid_width = 0;
            grid_height = 0;
            grid_cols = 0;
            grid_rows = 0;
        end
    endtask

    task reset_ring;
        begin
            commit_pending = 1'b0;
            reset_staging;
        end
    endtask

    // power-up state, so a testbench that calls the tasks at time 0 must call both resets first
    initial begin
        reset_ring;
        reset_clk;
    end

    // register access
    task stage_write(input [7:0] addr, input [15:0] data);
        begin
            if (addr <= 8'h20)
                staging_curve[addr[5:0]] = data[11:0];
            else if (addr >= 8'h40 && addr <= 8'h7f)
                staging_range[addr[5:0]] = data[7:0];
            else if (addr >= 8'h80 && addr <= 8'hbf)
                staging_spatial[addr[5:0]] = data[7:0];
            else if (addr >= 8'hc0 && addr <= 8'hc5)
                staging_kernel[addr[2:0]] = data[7:0];
            else if (addr == 8'hc8)
                staging_width = legal_width(data[10:0]);
            else if (addr == 8'hc9)
                staging_height = legal_height(data[11:0]);
            else if (addr == 8'hca)
                staging_ratio = data[10:0];
        end
    endtask

    function [15:0] stage_read(input [7:0] addr);
        begin
            if (addr <= 8'h20)
                stage_read = {4'd0, staging_curve[addr[5:0]]};
            else if (addr >= 8'h40 && addr <= 8'h7f)
                stage_read = {8'd0, staging_range[addr[5:0]]};
            else if (addr >= 8'h80 && addr <= 8'hbf)
                stage_read = {8'd0, staging_spatial[addr[5:0]]};
            else if (addr >= 8'hc0 && addr <= 8'hc5)
                stage_read = {8'd0, staging_kernel[addr[2:0]]};
            else if (addr == 8'hc8)
                stage_read = {5'd0, staging_width};
            else if (addr == 8'hc9)
                stage_read = {4'd0, staging_height};
            else if (addr == 8'hca)
                stage_read = {5'd0, staging_ratio};
            else
                stage_read = 16'd0;
        end
    endfunction

    task commit;
        begin
            commit_pending = 1'b1;
        end
    endtask

    // statistics of a finished frame
    function integer block_mean(input integer block_row, input integer block_col);
        integer sum;
        integer row;
        integer col;
        begin
            sum = 0;
            for (row = 4 * block_row; row < 4 * block_row + 4; row = row + 1)
                for (col = 4 * block_col; col < 4 * block_col + 4; col = col + 1)
                    sum = sum + {22'd0, luma[row * grid_width + col]};
            block_mean = (sum + 8) >> 4;
        end
    endfunction

    task measure_grid;
        integer block_rows;
        integer block_cols;
        integer row;
        integer col;
        integer block_row;
        integer block_col;
        integer row_offset;
        integer col_offset;
        integer total;
        integer count;
        integer centre;
        integer value;
        integer weight;
        integer numerator;
        integer denominator;
        begin
            grid_width = active_width;
            grid_height = active_height;
            grid_cols = (grid_width + 31) >> 5;
            grid_rows = (grid_height + 31) >> 5;
            block_rows = grid_height >> 2;
            block_cols = grid_width >> 2;

            // cell means
            for (row = 0; row < grid_rows; row = row + 1)
                for (col = 0; col < grid_cols; col = col + 1) begin
                    total = 0;
                    count = 0;
                    for (block_row = 8 * row; block_row < 8 * row + 8 && block_row < block_rows; block_row = block_row + 1)
                        for (block_col = 8 * col; block_col < 8 * col + 8 && block_col < block_cols; block_col = block_col + 1) begin
                            total = total + block_mean(block_row, block_col);
                            count = count + 1;
                        end
                    cell_mean[row * grid_cols + col] = (total + (count >> 1)) / count;
                end

            // bilateral filter
            for (row = 0; row < grid_rows; row = row + 1)
                for (col = 0; col < grid_cols; col = col + 1) begin
                    centre = cell_mean[row * grid_cols + col];
                    numerator = 0;
                    denominator = 0;
                    for (row_offset = -2; row_offset <= 2; row_offset = row_offset + 1)
                        for (col_offset = -2; col_offset <= 2; col_offset = col_offset + 1)
                            if (row + row_offset >= 0 && row + row_offset < grid_rows && col + col_offset >= 0 && col + col_offset < grid_cols) begin
                                value = cell_mean[(row + row_offset) * grid_cols + col + col_offset];
                                weight = active_kernel[kernel_class(row_offset, col_offset)] * range_weight(value, centre);
                                numerator = numerator + weight * value;
                                denominator = denominator + weight;
                            end
                    if (denominator == 0)
                        base[row * grid_cols + col] = centre;
                    else
                        base[row * grid_cols + col] = (numerator + (denominator >> 1)) / denominator;
                end
        end
    endtask

    // cell gains from the curve
    function integer curve_gain(input integer base_value);
        integer segment;
        integer fraction;
        integer low;
        integer high;
        integer gain;
        begin
            segment = base_value >> 5;
            fraction = base_value & 31;
            low = active_curve[segment];
            high = active_curve[segment + 1];
            gain = low + (((high - low) * fraction + 16) >>> 5);
            curve_gain = limit(1024 + (((gain - 1024) * active_ratio + 512) >>> 10), 0, 4095);
        end
    endfunction

    task compute_cell_gains;
        integer cell_index;
        begin
            for (cell_index = 0; cell_index < grid_rows * grid_cols; cell_index = cell_index + 1)
                cell_gain[cell_index] = curve_gain(base[cell_index]);
        end
    endtask

    // per-pixel gain
    function integer pixel_gain(input integer x, input integer y, input integer pixel_luma);
        integer first_row;
        integer first_col;
        integer row_tap;
        integer col_tap;
        integer row;
        integer col;
        integer row_weight;
        integer col_weight;
        integer cell_index;
        integer weight;
        reg [63:0] numerator;
        reg [63:0] denominator;
        reg [63:0] quotient;
        begin
            first_row = (y + 16 - 16 * TAPS_Y) >>> 5;
            first_col = (x + 16 - 16 * TAPS_X) >>> 5;
            numerator = 0;
            denominator = 0;
            for (row_tap = 0; row_tap < TAPS_Y; row_tap = row_tap + 1) begin
                row = first_row + row_tap;
                row_weight = spatial_weight(magnitude(y - (32 * row + 16)));
                for (col_tap = 0; col_tap < TAPS_X; col_tap = col_tap + 1) begin
                    col = first_col + col_tap;
                    col_weight = spatial_weight(magnitude(x - (32 * col + 16)));
                    cell_index = limit(row, 0, grid_rows - 1) * grid_cols + limit(col, 0, grid_cols - 1);
                    weight = (col_weight * row_weight * range_weight(pixel_luma, base[cell_index]) + 255) >> 8;
                    numerator = numerator + {32'd0, weight * cell_gain[cell_index]};
                    denominator = denominator + {32'd0, weight};
                end
            end
            quotient = (denominator == 0) ? 64'd1024 : (numerator + (denominator >> 1)) / denominator;
            pixel_gain = (quotient > 4095) ? 4095 : quotient[31:0];
        end
    endfunction

    // frame control
    task start_frame(input user);
        begin
            // the hardware loads in the gap before this pixel, which selects the same frame
            if (commit_pending) begin
                load_active;
                commit_pending = 1'b0;
            end
            frame_open = 1'b1;
            frame_well_formed = user;
            frame_count = frame_count + 1;
            cur_x = 0;
            cur_y = 0;
            grid_valid = last_frame_well_formed && grid_width == active_width && grid_height == active_height;
            if (grid_valid)
                compute_cell_gains;
        end
    endtask

    task pixel(input [29:0] rgb, input user, input last, output [29:0] out_rgb);
        integer red;
        integer green;
        integer blue;
        integer pixel_luma;
        integer gain;
        begin
            if (frame_open && user)
                last_frame_well_formed = 1'b0;
            if (!frame_open || user)
                start_frame(user);

            red = {22'd0, rgb[29:20]};
            green = {22'd0, rgb[19:10]};
            blue = {22'd0, rgb[9:0]};
            pixel_luma = (54 * red + 183 * green + 19 * blue + 128) >> 8;
            // pixels past the line end make the frame malformed, so their luma is not kept
            if (cur_x < active_width)
                luma[cur_y * active_width + cur_x] = pixel_luma[9:0];

            if (grid_valid)
                gain = pixel_gain(cur_x, cur_y, pixel_luma);
            else
                gain = 1024;
            out_rgb = {scale(red, gain), scale(green, gain), scale(blue, gain)};

            if (last) begin
                if (cur_x != active_width - 1)
                    frame_well_formed = 1'b0;
                if (cur_y == active_height - 1) begin
                    frame_open = 1'b0;
                    last_frame_well_formed = frame_well_formed;
                    if (frame_well_formed)
                        measure_grid;
                end else begin
                    cur_x = 0;
                    cur_y = cur_y + 1;
                end
            end else if (cur_x < MAX_X) begin
                cur_x = cur_x + 1;
            end
        end
    endtask

endmodule
