// Decode, group lookup and expansion window

module efu_expand (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         sweep_active,
    input  wire [7:0]   sweep_row,
    input  wire         sweep_dir,

    // from the FIFO output register
    input  wire         deq_valid,
    input  wire [255:0] deq_data,
    output wire         deq_ready,

    // lane picks, 112 bits per lane
    output wire [3:0]   pick_valid,
    output wire [447:0] pick_word,
    input  wire [3:0]   pick_ready,

    // count set and shortfall correction
    output wire         set_valid,
    input  wire         set_ready,
    output wire [10:0]  set_id,
    output wire [12:0]  set_value,
    output wire         corr_valid,
    input  wire         corr_ready,
    output wire [10:0]  corr_id,
    output wire [12:0]  corr_amount,

    // table access
    input  wire         tbl_req,
    input  wire         tbl_write,
    input  wire         tbl_list,
    input  wire [8:0]   tbl_index,
    input  wire [127:0] tbl_wdata,
    output wire         tbl_ack,
    output wire [127:0] tbl_rdata,

    // status and counter events
    input  wire         ingress_idle,
    output wire         idle,
    output wire         drop_pulse,
    output wire         invalid_pulse,
    output wire         short_pulse
);

    genvar row;
    genvar lane;
    genvar entry;
    genvar other;

    // split the enqueue word
    wire [1:0]   deq_kind = deq_data[255:254];
    wire [8:0]   deq_group = deq_data[251:243];
    wire         is_multicast = deq_kind == 2'd2;
    wire         is_reserved = deq_kind == 2'd3;

    // grant the table slot
    reg          tbl_grant;
    reg          tbl_done;

    always @(posedge clk) begin
        if (rst) begin
            tbl_grant <= 1'b0;
            tbl_done <= 1'b0;
        end else begin
            tbl_grant <= tbl_req & ~tbl_grant & ~tbl_done;
            tbl_done <= tbl_grant;
        end
    end

    // find a free row
    wire [7:0]   row_busy;
    wire [7:0]   row_free = ~row_busy;
    wire [7:0]   alloc = row_free & ~(row_free - 8'd1);
    wire         free_one = |row_free;
    wire         free_two = |(row_free & ~alloc);

    // hold one count set
    reg          set_full;
    reg  [23:0]  set_entry;
    wire         set_pop = set_valid & set_ready;

    // follow the list rows
    reg          walk_active;
    reg          list_inflight;
    reg          walk_wait;
    reg  [8:0]   walk_address;
    reg  [12:0]  walk_remaining;
    reg  [8:0]   walk_number;
    reg  [31:0]  walk_header;
    reg  [44:0]  walk_data;
    reg  [10:0]  walk_payload;
    reg  [12:0]  walk_fanout;
    reg          walk_group_valid;
    reg          corr_pending;
    reg          list_sel;
    wire [127:0] list_read0;
    wire [127:0] list_read1;
    wire [127:0] list_data = list_sel ? list_read1 : list_read0;
    wire [8:0]   list_next = list_data[96:88];
    wire         list_last = list_data[97];
    wire         walk_tail = walk_remaining <= 13'd8;
    wire         walk_final = walk_tail | list_last;
    wire         walk_short = list_inflight & list_last & ~walk_tail;

    // queue taken words in order
    // A word writes its row and pushes its count set in the cycle after it
    // leaves the queue. A multicast starts its walk as it leaves, so its
    // first row comes at the same point. A decode skips the queue when
    // nothing older still waits for a row or a count set.
    localparam   HELD = 3;

    wire [256*HELD-1:0] held_word;
    wire [HELD-1:0] held_ready;
    wire [HELD-1:0] held_group_valid;
    wire [HELD-1:0] held_empty;
    wire [9*HELD-1:0] held_head;
    wire [13*HELD-1:0] held_fanout;
    reg  [1:0]   head_ptr;
    reg  [1:0]   tail_ptr;
    reg  [2:0]   held_count;
    reg          fetch;
    reg  [1:0]   fetch_ptr;
    reg          leave_q;
    reg  [1:0]   leave_ptr;
    reg          leave_multicast;

    wire         queue_empty = held_count == 3'd0;
    wire         queue_full = held_count == HELD;
    wire [255:0] head_word = held_word[256 * head_ptr +: 256];
    wire [8:0]   head_row_address = held_head[9 * head_ptr +: 9];
    wire [12:0]  head_fanout = held_fanout[13 * head_ptr +: 13];
    wire         head_multicast = head_word[255:254] == 2'd2;
    wire         head_reserved = head_word[255:254] == 2'd3;
    wire         head_empty = held_empty[head_ptr];

    // leave the queue
    // A word leaves only when no walk row is due in the next cycle, so the
    // row and count-set ports then serve it alone. A walk that ends short of
    // its count holds the next multicast until the correction is out.
    wire         walk_free = ~walk_active | (list_inflight & walk_tail);
    wire         row_now = list_inflight | (leave_q & ~leave_multicast);
    wire         row_room = row_now ? free_two : free_one;
    wire         head_row = head_multicast ? ~head_empty : ~head_reserved;
    wire         head_go = head_multicast ? held_ready[head_ptr] & ~tbl_grant & ~corr_pending : 1'b1;
    wire         leave = ~queue_empty & walk_free & head_go & (row_room | ~head_row);
    wire         leave_walk = leave & head_multicast;

    // Start a walk in the cycle its word leaves. Its first row carries the
    // count set, so no lane picks a walked entry ahead of it.
    wire         walk_start = leave_walk & ~head_empty;
    wire         walk_continue = list_inflight & ~walk_final & free_two & ~tbl_grant;
    wire         walk_stall = list_inflight & ~walk_final & ~walk_continue;
    wire         walk_resume = walk_wait & free_one & ~tbl_grant;

    // accept from the FIFO
    wire         deq_take = deq_valid & deq_ready;
    wire         multicast_take = deq_take & is_multicast;
    wire         expansion_clear = queue_empty & ~walk_active & ~leave_q;
    wire         bypass = deq_take & ~is_multicast & expansion_clear & (is_reserved | free_one);
    wire         hold_take = deq_take & ~bypass;
    wire         bypass_row = bypass & ~is_reserved;

    assign deq_ready = ~queue_full & (~is_multicast | ~tbl_grant);

    // read and clear the directory
    reg          dir_sel;
    wire [31:0]  dir_read0;
    wire [31:0]  dir_read1;
    wire [31:0]  dir_data = dir_sel ? dir_read1 : dir_read0;
    wire         sweep_clear = sweep_active & ~rst & sweep_dir;
    wire         dir_tbl = tbl_grant & ~tbl_list;
    wire [8:0]   dir_target = tbl_grant ? tbl_index : deq_group;
    wire         dir_read = dir_tbl | multicast_take;
    wire [7:0]   dir_address = sweep_active ? sweep_row : dir_target[7:0];
    wire         dir_write = sweep_clear | (dir_tbl & tbl_write);
    wire [31:0]  dir_wdata = tbl_wdata[31:0] & {32{~sweep_active}};

    always @(posedge clk) begin
        if (dir_read) begin
            dir_sel <= dir_target[8];
        end
    end

    efu_ram_1p_256x32 u_dir_ram0 (
        .clk          (clk),
        .enable       (sweep_clear | (dir_read & ~dir_target[8])),
        .write_enable (dir_write),
        .address      (dir_address),
        .write_data   (dir_wdata),
        .read_data    (dir_read0)
    );

    efu_ram_1p_256x32 u_dir_ram1 (
        .clk          (clk),
        .enable       (sweep_clear | (dir_read & dir_target[8])),
        .write_enable (dir_write),
        .address      (dir_address),
        .write_data   (dir_wdata),
        .read_data    (dir_read1)
    );

    // address the list macros
    // Take the next row's address straight from the macro outputs. Every
    // other source is chosen from flops ahead of that last multiplexer.
    wire [8:0]   list_other = tbl_grant ? tbl_index : (walk_wait ? walk_address : head_row_address);
    wire [8:0]   list_target = (list_inflight & ~walk_tail & ~tbl_grant) ? list_next : list_other;
    wire         list_tbl = tbl_grant & tbl_list;
    wire         list_access = walk_start | walk_continue | walk_resume | list_tbl;
    wire         list_write = list_tbl & tbl_write;

    always @(posedge clk) begin
        if (list_access) begin
            list_sel <= list_target[8];
        end
    end

    efu_ram_1p_256x128 u_list_ram0 (
        .clk          (clk),
        .enable       (list_access & ~list_target[8]),
        .write_enable (list_write),
        .address      (list_target[7:0]),
        .write_data   (tbl_wdata),
        .read_data    (list_read0)
    );

    efu_ram_1p_256x128 u_list_ram1 (
        .clk          (clk),
        .enable       (list_access & list_target[8]),
        .write_enable (list_write),
        .address      (list_target[7:0]),
        .write_data   (tbl_wdata),
        .read_data    (list_read1)
    );

    // return table reads
    assign tbl_ack = tbl_done;
    assign tbl_rdata = {list_data[127:32], tbl_list ? list_data[31:0] : dir_data};

    // track the queue
    always @(posedge clk) begin
        if (rst) begin
            head_ptr <= 2'd0;
            tail_ptr <= 2'd0;
            held_count <= 3'd0;
            fetch <= 1'b0;
            leave_q <= 1'b0;
        end else begin
            if (leave) begin
                head_ptr <= head_ptr == HELD - 1 ? 2'd0 : head_ptr + 2'd1;
            end
            if (hold_take) begin
                tail_ptr <= tail_ptr == HELD - 1 ? 2'd0 : tail_ptr + 2'd1;
            end
            held_count <= held_count + {2'd0, hold_take} - {2'd0, leave};
            fetch <= multicast_take;
            leave_q <= leave;
        end
    end

    always @(posedge clk) begin
        if (multicast_take) begin
            fetch_ptr <= tail_ptr;
        end
        if (leave) begin
            leave_ptr <= head_ptr;
            leave_multicast <= head_multicast;
        end
    end

    generate
        for (entry = 0; entry < HELD; entry = entry + 1) begin : g_held
            wire        held_clk;
            wire        held_dir_clk;
            reg  [255:0] word_q;
            reg         ready_q;
            reg         group_valid_q;
            reg         empty_q;
            reg  [8:0]  head_q;
            reg  [12:0] fanout_q;

            efu_clock_gate u_word_gate (
                .clk         (clk),
                .enable      (hold_take & (tail_ptr == entry)),
                .test_enable (scan_en),
                .gated_clk   (held_clk)
            );

            always @(posedge held_clk) begin
                word_q <= deq_data;
            end

            // capture the directory entry
            // An invalid group is loaded with count 0 and so walks nothing.
            efu_clock_gate u_dir_gate (
                .clk         (clk),
                .enable      (fetch & (fetch_ptr == entry)),
                .test_enable (scan_en),
                .gated_clk   (held_dir_clk)
            );

            always @(posedge held_dir_clk) begin
                group_valid_q <= dir_data[31];
                head_q <= dir_data[24:16];
                fanout_q <= dir_data[12:0] & {13{dir_data[31]}};
                empty_q <= ~dir_data[31] | (dir_data[12:0] == 13'd0);
            end

            always @(posedge clk) begin
                if (rst) begin
                    ready_q <= 1'b0;
                end else if (hold_take & (tail_ptr == entry)) begin
                    ready_q <= 1'b0;
                end else if (fetch & (fetch_ptr == entry)) begin
                    ready_q <= 1'b1;
                end
            end

            assign held_word[256 * entry +: 256] = word_q;
            assign held_ready[entry] = ready_q;
            assign held_group_valid[entry] = group_valid_q;
            assign held_empty[entry] = empty_q;
            assign held_head[9 * entry +: 9] = head_q;
            assign held_fanout[13 * entry +: 13] = fanout_q;
        end
    endgenerate

    // step the walk
    always @(posedge clk) begin
        if (rst) begin
            walk_active <= 1'b0;
            list_inflight <= 1'b0;
            walk_wait <= 1'b0;
            corr_pending <= 1'b0;
        end else begin
            walk_active <= walk_start | (walk_active & ~(list_inflight & walk_final));
            list_inflight <= walk_start | walk_continue | walk_resume;
            walk_wait <= walk_stall | (walk_wait & ~walk_resume);
            corr_pending <= walk_short | (corr_pending & ~corr_ready);
        end
    end

    always @(posedge clk) begin
        if (walk_stall) begin
            walk_address <= list_next;
        end
    end

    // Step the remaining count at every row that arrives. After a short
    // walk it holds the shortfall, which the correction then carries.
    always @(posedge clk) begin
        if (walk_start) begin
            walk_remaining <= head_fanout;
            walk_number <= 9'd0;
        end else if (list_inflight) begin
            walk_remaining <= walk_remaining - 13'd8;
            walk_number <= walk_number + 9'd1;
        end
    end

    wire         walk_clk;

    efu_clock_gate u_walk_gate (
        .clk         (clk),
        .enable      (leave_walk),
        .test_enable (scan_en),
        .gated_clk   (walk_clk)
    );

    always @(posedge walk_clk) begin
        walk_header <= head_word[255:224];
        walk_data <= head_word[44:0];
        walk_payload <= head_word[242:232];
        walk_fanout <= head_fanout;
        walk_group_valid <= held_group_valid[head_ptr];
    end

    // correct a short walk
    assign corr_valid = corr_pending;
    assign corr_id = walk_payload;
    assign corr_amount = walk_remaining;

    // decode a unicast or vector
    // A queued word decodes in the cycle after it leaves, a bypassing word
    // in the cycle it is taken. A unicast decodes as a vector of one slot.
    wire         queued_decode = leave_q & ~leave_multicast;
    wire         walk_set = leave_q & leave_multicast;
    wire [255:0] decode_word = leave_q ? held_word[256 * leave_ptr +: 256] : deq_data;
    wire [1:0]   decode_kind = decode_word[255:254];
    wire         decode_reserved = decode_kind == 2'd3;
    wire [10:0]  decode_payload = decode_word[242:232];
    wire [1:0]   slot_last = decode_kind[0] ? decode_word[253:252] : 2'd0;
    wire [3:0]   slot_used = {&slot_last, slot_last[1], |slot_last, 1'b1};
    wire         decode_row = bypass_row | (queued_decode & ~decode_reserved);

    // register the count set
    // Push without a room check. Sets arrive only after the sweep, when
    // set_ready stays high, so the entry is free or popped in every push
    // cycle. Each leaving word pushes one cycle after it leaves, and a
    // bypass only when nothing left in the cycle before.
    wire         set_push = bypass | leave_q;
    wire [12:0]  decode_value = decode_reserved ? 13'd0 : {11'd0, slot_last} + 13'd1;
    wire [23:0]  set_new = walk_set ? {walk_payload, walk_fanout} : {decode_payload, decode_value};
    wire         set_clk;

    efu_clock_gate u_set_gate (
        .clk         (clk),
        .enable      (set_push),
        .test_enable (scan_en),
        .gated_clk   (set_clk)
    );

    always @(posedge set_clk) begin
        set_entry <= set_new;
    end

    always @(posedge clk) begin
        if (rst) begin
            set_full <= 1'b0;
        end else begin
            set_full <= set_push | (set_full & ~set_pop);
        end
    end

    // check that a push never overwrites a set
    // Check only once the reset has acted. Before that the flops hold any
    // value, and a bench run that starts them at random could trip the check.
    reg          reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
        if (reset_seen & !rst) begin
            assert (!(set_push & set_full & ~set_pop)) else $error("count set pushed over a held set");
        end
    end

    assign set_valid = set_full;
    assign set_id = set_entry[23:13];
    assign set_value = set_entry[12:0];

    // pulse the counter events
    reg          drop_q;
    reg          invalid_q;
    reg          short_q;

    always @(posedge clk) begin
        if (rst) begin
            drop_q <= 1'b0;
            invalid_q <= 1'b0;
            short_q <= 1'b0;
        end else begin
            drop_q <= (bypass & is_reserved) | (queued_decode & decode_reserved);
            invalid_q <= walk_set & ~walk_group_valid;
            short_q <= walk_short;
        end
    end

    assign drop_pulse = drop_q;
    assign invalid_pulse = invalid_q;
    assign short_pulse = short_q;

    // build a row from a decode or a list row
    wire         row_write = decode_row | list_inflight;
    wire [31:0]  decode_header = decode_word[255:224];
    wire [7:0]   walk_mask;
    wire [71:0]  new_qid;
    wire [31:0]  new_pending;
    wire [31:0]  new_header = list_inflight ? walk_header : decode_header;
    wire [179:0] new_data = {decode_word[212:168], decode_word[156:112], decode_word[100:56], list_inflight ? walk_data : decode_word[44:0]};
    wire [12:0]  new_fanout = list_inflight ? walk_fanout : decode_value;
    wire [8:0]   new_number = walk_number & {9{list_inflight}};
    wire         new_final = ~list_inflight | walk_final;
    wire [2:0]   walk_last_entry = walk_tail ? walk_remaining[2:0] - 3'd1 : 3'd7;
    wire [2:0]   new_last = list_inflight ? walk_last_entry : {1'b0, slot_last};

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_new_entry
            wire [10:0] walk_qid = list_data[11 * entry + 10:11 * entry];

            assign walk_mask[entry] = ~walk_tail | (walk_remaining[3:0] > entry);

            if (entry < 4) begin : g_slot
                wire [10:0] slot_qid = decode_word[56 * entry + 55:56 * entry + 45];
                wire [10:0] qid = list_inflight ? walk_qid : slot_qid;
                wire        used = list_inflight ? walk_mask[entry] : slot_used[entry];

                assign new_qid[9 * entry + 8:9 * entry] = qid[10:2];

                for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
                    assign new_pending[8 * lane + entry] = used & (qid[1:0] == lane);
                end
            end else begin : g_list
                assign new_qid[9 * entry + 8:9 * entry] = walk_qid[10:2];

                for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
                    assign new_pending[8 * lane + entry] = list_inflight & walk_mask[entry] & (walk_qid[1:0] == lane);
                end
            end
        end
    endgenerate

    // order the rows by age
    // Bit (i, j) with i < j is set when row i is older than row j. A new
    // row is younger than every other row.
    reg  [27:0]  age_q;
    wire [27:0]  age_next;
    wire [63:0]  older;

    generate
        for (row = 0; row < 8; row = row + 1) begin : g_age_row
            assign older[9 * row] = 1'b0;

            for (other = row + 1; other < 8; other = other + 1) begin : g_age_col
                localparam integer BIT = 7 * row - (row * (row - 1)) / 2 + other - row - 1;

                assign age_next[BIT] = (row_write & alloc[other]) | (age_q[BIT] & ~(row_write & alloc[row]));
                assign older[8 * row + other] = age_q[BIT];
                assign older[8 * other + row] = ~age_q[BIT];
            end
        end
    endgenerate

    always @(posedge clk) begin
        age_q <= age_next;
    end

    // store the window rows
    wire [31:0]   has_all;
    wire [31:0]   select_all;
    wire [3583:0] candidate_all;
    wire [7:0]    row_hold;

    generate
        for (row = 0; row < 8; row = row + 1) begin : g_row
            wire         row_load = row_write & alloc[row];
            wire         row_clk;
            reg  [71:0]  qid_q;
            reg  [31:0]  header_q;
            reg  [179:0] data_q;
            reg  [12:0]  fanout_q;
            reg  [8:0]   number_q;
            reg          final_q;
            reg  [2:0]   last_q;
            reg          vector_q;
            reg  [31:0]  pending_q;
            reg          hold_q;
            wire [31:0]  taken;

            efu_clock_gate u_row_gate (
                .clk         (clk),
                .enable      (row_load),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk) begin
                qid_q <= new_qid;
                header_q <= new_header;
                data_q <= new_data;
                fanout_q <= new_fanout;
                number_q <= new_number;
                final_q <= new_final;
                last_q <= new_last;
                vector_q <= ~list_inflight;
            end

            // clear entries as lanes take them
            always @(posedge clk) begin
                if (rst) begin
                    pending_q <= 32'd0;
                end else if (row_load) begin
                    pending_q <= new_pending;
                end else begin
                    pending_q <= pending_q & ~taken;
                end
            end

            // Hold a row written with its count set until the set is taken.
            // That set is the only one that the register can hold.
            always @(posedge clk) begin
                if (row_load) begin
                    hold_q <= set_push;
                end else if (set_pop) begin
                    hold_q <= 1'b0;
                end
            end

            assign row_busy[row] = |pending_q;
            assign row_hold[row] = hold_q;

            // offer each lane its first entry
            wire [7:0] last_onehot = 8'd1 << last_q;

            for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
                wire [7:0]  pend = pending_q[8 * lane + 7:8 * lane];
                wire [7:0]  first = pend & ~(pend - 8'd1);
                wire [2:0]  slot;
                wire [3:0]  data_pick;
                reg  [8:0]  qid;
                reg  [44:0] data;
                integer     index;

                assign has_all[8 * lane + row] = |pend;
                assign taken[8 * lane + 7:8 * lane] = first & {8{select_all[8 * lane + row] & pick_valid[lane]}};

                // encode the entry number
                assign slot[0] = first[1] | first[3] | first[5] | first[7];
                assign slot[1] = first[2] | first[3] | first[6] | first[7];
                assign slot[2] = first[4] | first[5] | first[6] | first[7];

                // A decoded row keeps one data word per slot. A walked row uses slot 0.
                assign data_pick[3:1] = first[3:1] & {3{vector_q}};
                assign data_pick[0] = ~|data_pick[3:1];

                always @(*) begin
                    qid = 9'd0;
                    data = 45'd0;
                    for (index = 0; index < 8; index = index + 1) begin
                        qid = qid | (qid_q[9 * index +: 9] & {9{first[index]}});
                    end
                    for (index = 0; index < 4; index = index + 1) begin
                        data = data | (data_q[45 * index +: 45] & {45{data_pick[index]}});
                    end
                end

                assign candidate_all[112 * (4 * row + lane) + 111:112 * (4 * row + lane)] = {header_q, qid, data, fanout_q, number_q, slot, final_q & |(first & last_onehot)};
            end
        end
    endgenerate

    // pick the oldest entry per lane
    // Each lane takes its first entry in the oldest row that holds one.
    // A held row can be older than a row that is not held (a walk's later
    // rows). Holds matter only while set_ready is low, in the empty sweep.
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_pick
            wire [7:0]   has = has_all[8 * lane + 7:8 * lane];
            wire [7:0]   select = select_all[8 * lane + 7:8 * lane];
            reg  [111:0] word;
            integer      index;

            for (row = 0; row < 8; row = row + 1) begin : g_oldest
                wire [7:0] older_rows;

                for (other = 0; other < 8; other = other + 1) begin : g_other
                    assign older_rows[other] = older[8 * other + row];
                end

                assign select_all[8 * lane + row] = has[row] & ~|(has & older_rows);
            end

            always @(*) begin
                word = 112'd0;
                for (index = 0; index < 8; index = index + 1) begin
                    word = word | (candidate_all[112 * (4 * index + lane) +: 112] & {112{select[index]}});
                end
            end

            assign pick_word[112 * lane + 111:112 * lane] = word;
            assign pick_valid[lane] = pick_ready[lane] & (|(has & ~row_hold) | (|(has & row_hold) & set_ready));
        end
    endgenerate

    assign idle = ingress_idle & queue_empty & ~leave_q & ~walk_active & ~|row_busy;

endmodule
