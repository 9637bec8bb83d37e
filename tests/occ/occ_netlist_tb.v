`timescale 1ns/1fs

module occ_netlist_tb;

    localparam real LCLK_PERIOD  = 1.0;
    localparam real RXCLK_PHASE  = 0.37;
    localparam real SCAN_PERIOD  = 5.0;
    localparam real TOLERANCE    = 0.001;
    localparam real RESET_TIME   = 40.0;
    // the test controller's minimum times: scan_en to the first scan_clk rise, and scan_en low
    localparam real SCAN_SETUP   = 10.0;
    localparam real CAPTURE_TIME = 10.0;

    localparam integer SHIFT_PULSES = 8;
    localparam integer CAPTURES     = 5;
    localparam integer POINTS       = 4;
    localparam integer EXCERPT_CAPTURE = 2;

    localparam integer WINDOW_SETTLE     = 0;
    localparam integer WINDOW_FUNC       = 1;
    localparam integer WINDOW_TRANSITION = 2;
    localparam integer WINDOW_SHIFT      = 3;
    localparam integer WINDOW_CAPTURE    = 4;

    localparam integer SOURCE_NONE = 0;
    localparam integer SOURCE_FUNC = 1;
    localparam integer SOURCE_SCAN = 2;

    // rxclk runs 600 ppm slow unless +rxclk_period= says otherwise
    real rxclk_period;

    reg          lclk;
    reg          rxclk;
    reg          pclk;
    reg          scan_clk;
    reg          lrst_n;
    reg          rxrst_n;
    reg          presetn;
    reg          test_mode;
    reg          scan_en;
    reg  [15:0]  scan_in;
    reg          ll_io_tx_valid;
    reg          ll_io_tx_sof;
    reg  [511:0] ll_io_tx_data;
    reg          ll_cm_tx_valid;
    reg          ll_cm_tx_sof;
    reg  [511:0] ll_cm_tx_data;
    reg          ll_io_rx_ready;
    reg          ll_cm_rx_ready;
    reg  [527:0] pt_in;
    reg          phy_tx_hold;
    reg          phy_rx_valid;
    reg          phy_rx_sof;
    reg  [511:0] phy_rx_data;
    reg          phy_link_up;
    reg  [11:0]  apb_paddr;
    reg          apb_psel;
    reg          apb_penable;
    reg          apb_pwrite;
    reg  [31:0]  apb_pwdata;

    wire         ll_io_tx_ready;
    wire         ll_cm_tx_ready;
    wire         ll_io_rx_valid;
    wire         ll_io_rx_sof;
    wire [511:0] ll_io_rx_data;
    wire         ll_cm_rx_valid;
    wire         ll_cm_rx_sof;
    wire [511:0] ll_cm_rx_data;
    wire [527:0] pt_out;
    wire         phy_tx_valid;
    wire [511:0] phy_tx_data;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire [15:0]  scan_out;

    cxl_arbmux dut (
        .lclk           (lclk),
        .rxclk          (rxclk),
        .pclk           (pclk),
        .scan_clk       (scan_clk),
        .lrst_n         (lrst_n),
        .rxrst_n        (rxrst_n),
        .presetn        (presetn),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .ll_io_tx_valid (ll_io_tx_valid),
        .ll_io_tx_sof   (ll_io_tx_sof),
        .ll_io_tx_data  (ll_io_tx_data),
        .ll_io_tx_ready (ll_io_tx_ready),
        .ll_cm_tx_valid (ll_cm_tx_valid),
        .ll_cm_tx_sof   (ll_cm_tx_sof),
        .ll_cm_tx_data  (ll_cm_tx_data),
        .ll_cm_tx_ready (ll_cm_tx_ready),
        .ll_io_rx_valid (ll_io_rx_valid),
        .ll_io_rx_sof   (ll_io_rx_sof),
        .ll_io_rx_data  (ll_io_rx_data),
        .ll_io_rx_ready (ll_io_rx_ready),
        .ll_cm_rx_valid (ll_cm_rx_valid),
        .ll_cm_rx_sof   (ll_cm_rx_sof),
        .ll_cm_rx_data  (ll_cm_rx_data),
        .ll_cm_rx_ready (ll_cm_rx_ready),
        .pt_in          (pt_in),
        .pt_out         (pt_out),
        .phy_tx_valid   (phy_tx_valid),
        .phy_tx_data    (phy_tx_data),
        .phy_tx_hold    (phy_tx_hold),
        .phy_rx_valid   (phy_rx_valid),
        .phy_rx_sof     (phy_rx_sof),
        .phy_rx_data    (phy_rx_data),
        .phy_link_up    (phy_link_up),
        .apb_paddr      (apb_paddr),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr)
    );

    // observation points, from the probe file of the netlist at hand
    wire lclk_root_probe;
    wire rxclk_root_probe;
    wire lclk_leaf_probe;
    wire rxclk_leaf_probe;
    wire lclk_func_in_probe;
    wire lclk_scan_in_probe;
    wire rxclk_func_in_probe;
    wire rxclk_scan_in_probe;

`include "occ_probes.vh"

    // Bookkeeping by point: 0 and 1 are the lclk and rxclk controller outputs,
    // 2 and 3 a register clock pin behind each of them. Clock sources are
    // indexed 0 for lclk and 1 for rxclk.
    integer window;
    integer window_number;
    real    window_start;
    integer captures_seen;
    integer checks;
    integer failures;
    reg     delays;
    string  sdf_file;

    real    func_rise [0:1];
    real    func_fall [0:1];
    real    scan_rise;
    real    scan_fall;
    real    func_half [0:1];
    integer func_edges [0:1];
    integer scan_edges;

    real    last_rise [0:POINTS-1];
    real    last_fall [0:POINTS-1];
    real    last_high [0:POINTS-1];
    integer rise_source [0:POINTS-1];
    integer func_pulses [0:POINTS-1];
    integer scan_pulses [0:POINTS-1];
    integer stray_pulses [0:POINTS-1];
    real    capture_first [0:POINTS-1];
    real    capture_second [0:POINTS-1];
    real    min_high [0:POINTS-1];
    real    min_low [0:POINTS-1];
    reg     bad_level [0:POINTS-1];
    reg     measuring [0:POINTS-1];

    // switchovers, in widths as seen on the wire
    integer switchovers [0:POINTS-1];
    reg     switching [0:POINTS-1];
    real    switch_high [0:POINTS-1];
    real    switch_low [0:POINTS-1];

    // delay from a source edge to the point, by source, learned from the first
    // pulse of each source when delays are on and zero otherwise
    real    rise_delay [0:POINTS-1][0:2];
    real    fall_delay [0:POINTS-1][0:2];
    reg     rise_known [0:POINTS-1][0:2];
    reg     fall_known [0:POINTS-1][0:2];

    // The controllers' own delay, from the clock pin of the gate that passed
    // the edge to the controller output, by controller and source. A buffer on
    // the clock port lies ahead of each controller, so a delay from the source
    // edge alone does not show that the controller's cells were annotated.
    real    input_rise [0:1][0:2];
    real    input_fall [0:1][0:2];
    real    own_rise [0:1][0:2];
    real    own_fall [0:1][0:2];

    // edge list of one capture
    integer excerpt_state [0:POINTS-1];
    string  excerpt [0:POINTS-1];

    function string name;
        input integer id;
        begin
            case (id)
                0: name = "lclk controller";
                1: name = "rxclk controller";
                2: name = "lclk register";
                default: name = "rxclk register";
            endcase
        end
    endfunction

    function string source_name;
        input integer source;
        begin
            case (source)
                SOURCE_FUNC: source_name = "func";
                SOURCE_SCAN: source_name = "scan";
                default: source_name = "none";
            endcase
        end
    endfunction

    function integer clock_of;
        input integer id;
        begin
            clock_of = id % 2;
        end
    endfunction

    function real half_period;
        input integer id;
        input integer source;
        begin
            if (source == SOURCE_SCAN) begin
                half_period = SCAN_PERIOD / 2.0;
            end else begin
                half_period = func_half[clock_of(id)];
            end
        end
    endfunction

    function real distance;
        input real a;
        input real b;
        begin
            distance = (a > b) ? a - b : b - a;
        end
    endfunction

    task report;
        input        ok;
        input string text;
        begin
            checks = checks + 1;
            if (ok) begin
                $display("PASS %0s", text);
            end else begin
                failures = failures + 1;
                $display("FAIL %0s", text);
            end
        end
    endtask

    // clocks
    initial begin
        lclk = 1'b0;
        forever begin
            #(LCLK_PERIOD / 2.0);
            func_rise[0] = $realtime;
            if (window == WINDOW_FUNC) begin
                func_edges[0] = func_edges[0] + 1;
            end
            lclk = 1'b1;
            #(LCLK_PERIOD / 2.0);
            func_fall[0] = $realtime;
            lclk = 1'b0;
        end
    end

    initial begin
        rxclk = 1'b0;
        #(RXCLK_PHASE);
        forever begin
            #(rxclk_period / 2.0);
            func_rise[1] = $realtime;
            if (window == WINDOW_FUNC) begin
                func_edges[1] = func_edges[1] + 1;
            end
            rxclk = 1'b1;
            #(rxclk_period / 2.0);
            func_fall[1] = $realtime;
            rxclk = 1'b0;
        end
    end

    // the test controller keeps scan_clk low outside these bursts
    task shift_burst;
        integer pulse;
        begin
            for (pulse = 0; pulse < SHIFT_PULSES; pulse = pulse + 1) begin
                #(SCAN_PERIOD / 2.0);
                scan_rise = $realtime;
                scan_edges = scan_edges + 1;
                scan_clk = 1'b1;
                #(SCAN_PERIOD / 2.0);
                scan_fall = $realtime;
                scan_clk = 1'b0;
            end
        end
    endtask

    task note_edge;
        input integer id;
        input string  text;
        begin
            if (excerpt_state[id] == 1 || excerpt_state[id] == 2) begin
                excerpt[id] = {excerpt[id], $sformatf("  %10.4f  %0s\n", $realtime, text)};
            end
            if (excerpt_state[id] == 2) begin
                $write("%0s", excerpt[id]);
                excerpt_state[id] = 3;
            end
        end
    endtask

    // pulse measurement
    task output_edge;
        input integer id;
        input         level;
        real          now;
        real          width;
        real          limit;
        real          skew;
        real          source_time;
        integer       clock;
        integer       source;
        reg           learning;
        begin
            now      = $realtime;
            clock    = clock_of(id);
            learning = 1'b0;
            if (level) begin
                if (delays && !rise_known[id][SOURCE_FUNC] && window == WINDOW_FUNC) begin
                    rise_delay[id][SOURCE_FUNC] = now - func_rise[clock];
                    rise_known[id][SOURCE_FUNC] = 1'b1;
                    if (id < 2) begin
                        own_rise[id][SOURCE_FUNC] = now - input_rise[id][SOURCE_FUNC];
                    end
                    learning = 1'b1;
                end
                if (delays && !rise_known[id][SOURCE_SCAN] && window == WINDOW_SHIFT) begin
                    rise_delay[id][SOURCE_SCAN] = now - scan_rise;
                    rise_known[id][SOURCE_SCAN] = 1'b1;
                    if (id < 2) begin
                        own_rise[id][SOURCE_SCAN] = now - input_rise[id][SOURCE_SCAN];
                    end
                    learning = 1'b1;
                end
                if (distance(now - func_rise[clock], rise_delay[id][SOURCE_FUNC]) < TOLERANCE) begin
                    source = SOURCE_FUNC;
                    source_time = func_rise[clock];
                end else if (distance(now - scan_rise, rise_delay[id][SOURCE_SCAN]) < TOLERANCE) begin
                    source = SOURCE_SCAN;
                    source_time = scan_rise;
                end else begin
                    source = SOURCE_NONE;
                    source_time = now;
                end
                if (window != WINDOW_SETTLE && measuring[id]) begin
                    // widths are taken back to the source edges, which leaves the
                    // zero-delay limits unchanged and takes out the path's own skew
                    width = now - last_fall[id];
                    skew  = rise_delay[id][source] - fall_delay[id][rise_source[id]];
                    limit = half_period(id, source);
                    if (half_period(id, rise_source[id]) < limit) begin
                        limit = half_period(id, rise_source[id]);
                    end
                    if (width - skew < min_low[id]) begin
                        min_low[id] = width - skew;
                    end
                    if (width - skew < limit - TOLERANCE) begin
                        report(1'b0, $sformatf("%0s low pulse of %0.4f ns before %0.4f ns", name(id), width, now));
                    end
                    if (source != rise_source[id]) begin
                        switchovers[id] = switchovers[id] + 1;
                        switching[id] = 1'b1;
                        if (width < switch_low[id]) begin
                            switch_low[id] = width;
                        end
                        if (last_high[id] < switch_high[id]) begin
                            switch_high[id] = last_high[id];
                        end
                    end
                end
                // a pulse whose source edge came before the window opened belongs to the one before
                if (window != WINDOW_SETTLE && source_time >= window_start) begin
                    if (source == SOURCE_FUNC) begin
                        func_pulses[id] = func_pulses[id] + 1;
                        if (window == WINDOW_CAPTURE && func_pulses[id] == 1) begin
                            capture_first[id] = now;
                        end
                        if (window == WINDOW_CAPTURE && func_pulses[id] == 2) begin
                            capture_second[id] = now;
                        end
                    end else if (source == SOURCE_SCAN) begin
                        scan_pulses[id] = scan_pulses[id] + 1;
                    end else begin
                        stray_pulses[id] = stray_pulses[id] + 1;
                        report(1'b0, $sformatf("%0s pulse at %0.4f ns matches no source edge", name(id), now));
                    end
                end
                if (learning && source == SOURCE_FUNC) begin
                    measuring[id] = 1'b1;
                end
                if (source == SOURCE_NONE) begin
                    note_edge(id, "rise, no source edge");
                end else begin
                    note_edge(id, $sformatf("rise, %0s edge at %0.4f", source_name(source), source_time));
                end
                last_rise[id]   = now;
                rise_source[id] = source;
            end else begin
                source = rise_source[id];
                if (delays && !fall_known[id][source] && source != SOURCE_NONE && window != WINDOW_SETTLE) begin
                    fall_delay[id][source] = now - ((source == SOURCE_SCAN) ? scan_fall : func_fall[clock]);
                    fall_known[id][source] = 1'b1;
                    if (id < 2) begin
                        own_fall[id][source] = now - input_fall[id][source];
                    end
                end
                width = now - last_rise[id];
                skew  = fall_delay[id][source] - rise_delay[id][source];
                if (window != WINDOW_SETTLE && measuring[id]) begin
                    if (width - skew < min_high[id]) begin
                        min_high[id] = width - skew;
                    end
                    if (width - skew < half_period(id, source) - TOLERANCE) begin
                        report(1'b0, $sformatf("%0s high pulse of %0.4f ns at %0.4f ns", name(id), width, now));
                    end
                    if (switching[id] && width < switch_high[id]) begin
                        switch_high[id] = width;
                    end
                end
                switching[id] = 1'b0;
                note_edge(id, "fall");
                last_fall[id] = now;
                last_high[id] = width;
            end
        end
    endtask

    task watch;
        input integer id;
        input         level;
        begin
            if (level === 1'b1 || level === 1'b0) begin
                output_edge(id, level);
            end else if (window != WINDOW_SETTLE) begin
                bad_level[id] = 1'b1;
            end
        end
    endtask

    always @(lclk_root_probe) watch(0, lclk_root_probe);
    always @(rxclk_root_probe) watch(1, rxclk_root_probe);
    always @(lclk_leaf_probe) watch(2, lclk_leaf_probe);
    always @(rxclk_leaf_probe) watch(3, rxclk_leaf_probe);

    // last edge at each controller input
    always @(posedge lclk_func_in_probe) input_rise[0][SOURCE_FUNC] = $realtime;
    always @(negedge lclk_func_in_probe) input_fall[0][SOURCE_FUNC] = $realtime;
    always @(posedge lclk_scan_in_probe) input_rise[0][SOURCE_SCAN] = $realtime;
    always @(negedge lclk_scan_in_probe) input_fall[0][SOURCE_SCAN] = $realtime;
    always @(posedge rxclk_func_in_probe) input_rise[1][SOURCE_FUNC] = $realtime;
    always @(negedge rxclk_func_in_probe) input_fall[1][SOURCE_FUNC] = $realtime;
    always @(posedge rxclk_scan_in_probe) input_rise[1][SOURCE_SCAN] = $realtime;
    always @(negedge rxclk_scan_in_probe) input_fall[1][SOURCE_SCAN] = $realtime;

    // window checks
    task close_window;
        integer id;
        integer clock;
        integer expected;
        real    spacing;
        begin
            for (id = 0; id < POINTS; id = id + 1) begin
                clock = clock_of(id);
                if (window == WINDOW_FUNC) begin
                    // a pulse still on its way from the source counts in the next window
                    expected = func_edges[clock];
                    if (func_rise[clock] >= window_start && $realtime - func_rise[clock] < rise_delay[id][SOURCE_FUNC]) begin
                        expected = expected - 1;
                    end
                    report(func_pulses[id] == expected && scan_pulses[id] == 0,
                           $sformatf("func %0d %0s: %0d of %0d clock pulses passed, %0d scan pulses",
                                     window_number, name(id), func_pulses[id], expected, scan_pulses[id]));
                end
                if (window == WINDOW_SHIFT) begin
                    report(scan_pulses[id] == scan_edges && func_pulses[id] == 0,
                           $sformatf("shift %0d %0s: %0d of %0d scan pulses passed, %0d functional pulses",
                                     window_number, name(id), scan_pulses[id], scan_edges, func_pulses[id]));
                end
                if (window == WINDOW_CAPTURE) begin
                    spacing = capture_second[id] - capture_first[id];
                    report(func_pulses[id] == 2 && scan_pulses[id] == 0 && stray_pulses[id] == 0,
                           $sformatf("capture %0d %0s: %0d functional pulses, %0d scan pulses",
                                     window_number, name(id), func_pulses[id], scan_pulses[id]));
                    if (func_pulses[id] == 2) begin
                        report(spacing > LCLK_PERIOD - TOLERANCE && spacing < LCLK_PERIOD + TOLERANCE,
                               $sformatf("capture %0d %0s: rising edges %0.4f ns apart",
                                         window_number, name(id), spacing));
                    end
                    if (excerpt_state[id] == 1) begin
                        excerpt_state[id] = 2;
                    end
                end
                func_pulses[id]  = 0;
                scan_pulses[id]  = 0;
                stray_pulses[id] = 0;
            end
            func_edges[0] = 0;
            func_edges[1] = 0;
            scan_edges = 0;
        end
    endtask

    task open_window;
        input integer next;
        integer id;
        begin
            close_window;
            window = next;
            window_start = $realtime;
            if (next == WINDOW_SHIFT || next == WINDOW_CAPTURE || next == WINDOW_FUNC) begin
                window_number = window_number + 1;
            end
            if (next == WINDOW_CAPTURE) begin
                captures_seen = captures_seen + 1;
            end
            if (next == WINDOW_CAPTURE && captures_seen == EXCERPT_CAPTURE) begin
                for (id = 0; id < POINTS; id = id + 1) begin
                    excerpt_state[id] = 1;
                    excerpt[id] = $sformatf("edges of capture %0d at the %0s, scan_en low at %0.4f ns\n  %10.4f  rise, %0s\n  %10.4f  fall\n",
                                            window_number, name(id), window_start,
                                            last_rise[id], source_name(rise_source[id]), last_fall[id]);
                end
            end
        end
    endtask

    integer id;
    integer source;
    integer capture;

    initial begin
        delays = 1'b0;
        sdf_file = "";
        if ($value$plusargs("sdf=%s", sdf_file)) begin
`ifdef OCC_SDF
            $display("annotating %0s", sdf_file);
            $sdf_annotate(sdf_file, dut);
            delays = 1'b1;
`else
            $fatal(1, "+sdf needs a build with -DOCC_SDF -gspecify -ginterconnect");
`endif
        end
        if ($test$plusargs("delays")) begin
            delays = 1'b1;
        end
        if (!$value$plusargs("rxclk_period=%f", rxclk_period)) begin
            rxclk_period = 1.0006;
        end
        $display("lclk period %0.4f ns, rxclk period %0.4f ns", LCLK_PERIOD, rxclk_period);
        window        = WINDOW_SETTLE;
        window_number = 0;
        window_start  = 0.0;
        captures_seen = 0;
        checks        = 0;
        failures      = 0;
        scan_rise     = -100.0;
        scan_fall     = -100.0;
        scan_edges    = 0;
        func_half[0]  = LCLK_PERIOD / 2.0;
        func_half[1]  = rxclk_period / 2.0;
        for (id = 0; id < 2; id = id + 1) begin
            func_rise[id]  = -100.0;
            func_fall[id]  = -100.0;
            func_edges[id] = 0;
            for (source = 0; source < 3; source = source + 1) begin
                input_rise[id][source] = -100.0;
                input_fall[id][source] = -100.0;
                own_rise[id][source]   = 0.0;
                own_fall[id][source]   = 0.0;
            end
        end
        for (id = 0; id < POINTS; id = id + 1) begin
            last_rise[id]     = 0.0;
            last_fall[id]     = 0.0;
            last_high[id]     = 100.0;
            rise_source[id]   = SOURCE_NONE;
            func_pulses[id]   = 0;
            scan_pulses[id]   = 0;
            stray_pulses[id]  = 0;
            min_high[id]      = 100.0;
            min_low[id]       = 100.0;
            bad_level[id]     = 1'b0;
            measuring[id]     = !delays;
            switchovers[id]   = 0;
            switching[id]     = 1'b0;
            switch_high[id]   = 100.0;
            switch_low[id]    = 100.0;
            excerpt_state[id] = 0;
            excerpt[id]       = "";
            for (source = 0; source < 3; source = source + 1) begin
                rise_delay[id][source] = 0.0;
                fall_delay[id][source] = 0.0;
                rise_known[id][source] = !delays || source == SOURCE_NONE;
                fall_known[id][source] = !delays || source == SOURCE_NONE;
            end
        end

        // pclk is held low, so test_mode may change at any time the bench chooses
        pclk           = 1'b0;
        scan_clk       = 1'b0;
        test_mode      = 1'b0;
        scan_en        = 1'b0;
        scan_in        = 16'b0;
        ll_io_tx_valid = 1'b0;
        ll_io_tx_sof   = 1'b0;
        ll_io_tx_data  = 512'b0;
        ll_cm_tx_valid = 1'b0;
        ll_cm_tx_sof   = 1'b0;
        ll_cm_tx_data  = 512'b0;
        ll_io_rx_ready = 1'b0;
        ll_cm_rx_ready = 1'b0;
        pt_in          = 528'b0;
        phy_tx_hold    = 1'b0;
        phy_rx_valid   = 1'b0;
        phy_rx_sof     = 1'b0;
        phy_rx_data    = 512'b0;
        phy_link_up    = 1'b0;
        apb_paddr      = 12'b0;
        apb_psel       = 1'b0;
        apb_penable    = 1'b0;
        apb_pwrite     = 1'b0;
        apb_pwdata     = 32'b0;
        lrst_n         = 1'b1;
        rxrst_n        = 1'b1;
        presetn        = 1'b1;

        // resets asserted shortly after time 0 and released in the func stretch
        fork
            begin
                #0.1;
                lrst_n  = 1'b0;
                rxrst_n = 1'b0;
                presetn = 1'b0;
                #(RESET_TIME);
                lrst_n  = 1'b1;
                rxrst_n = 1'b1;
                presetn = 1'b1;
            end
        join_none

        // controllers come out of their unknown state in func mode
        #20.25;
        open_window(WINDOW_FUNC);
        #200.0;

        // into test mode, scan_en raised while scan_clk is low
        open_window(WINDOW_TRANSITION);
        test_mode = 1'b1;
        scan_en   = 1'b1;
        #(SCAN_SETUP - SCAN_PERIOD / 2.0);
        open_window(WINDOW_SHIFT);
        shift_burst;
        #(SCAN_PERIOD / 2.0);

        for (capture = 0; capture < CAPTURES; capture = capture + 1) begin
            open_window(WINDOW_CAPTURE);
            scan_en = 1'b0;
            #(CAPTURE_TIME);
            open_window(WINDOW_SHIFT);
            scan_en = 1'b1;
            #(SCAN_SETUP - SCAN_PERIOD / 2.0);
            shift_burst;
            #(SCAN_PERIOD / 2.0);
        end

        // back to func mode
        open_window(WINDOW_TRANSITION);
        test_mode = 1'b0;
        scan_en   = 1'b0;
        #(SCAN_SETUP);
        open_window(WINDOW_FUNC);
        #100.0;
        open_window(WINDOW_SETTLE);

        for (id = 0; id < POINTS; id = id + 1) begin
            report(!bad_level[id], $sformatf("%0s never unknown after settling", name(id)));
            report(min_high[id] > half_period(id, SOURCE_FUNC) - TOLERANCE
                   && min_low[id] > half_period(id, SOURCE_FUNC) - TOLERANCE,
                   $sformatf("%0s shortest high pulse %0.4f ns, shortest low pulse %0.4f ns%0s",
                             name(id), min_high[id], min_low[id], delays ? ", taken from the source edges" : ""));
            report(switchovers[id] == 2 * CAPTURES + 2,
                   $sformatf("%0s %0d switchovers, shortest high pulse %0.4f ns, shortest low pulse %0.4f ns",
                             name(id), switchovers[id], switch_high[id], switch_low[id]));
        end

        // an annotation that did not take leaves a delay at zero
        if (delays) begin
            for (id = 0; id < POINTS; id = id + 1) begin
                report(rise_known[id][SOURCE_FUNC] && fall_known[id][SOURCE_FUNC]
                       && rise_known[id][SOURCE_SCAN] && fall_known[id][SOURCE_SCAN]
                       && (sdf_file == "" || (rise_delay[id][SOURCE_FUNC] > TOLERANCE && fall_delay[id][SOURCE_FUNC] > TOLERANCE
                                              && rise_delay[id][SOURCE_SCAN] > TOLERANCE && fall_delay[id][SOURCE_SCAN] > TOLERANCE)),
                       $sformatf("%0s delays from func_clk rise %0.4f fall %0.4f ns, from scan_clk rise %0.4f fall %0.4f ns",
                                 name(id), rise_delay[id][SOURCE_FUNC], fall_delay[id][SOURCE_FUNC],
                                 rise_delay[id][SOURCE_SCAN], fall_delay[id][SOURCE_SCAN]));
            end
            // the controllers' own cells, without the clock-port buffer ahead of them
            for (id = 0; id < 2; id = id + 1) begin
                report(sdf_file == "" || (own_rise[id][SOURCE_FUNC] > TOLERANCE && own_fall[id][SOURCE_FUNC] > TOLERANCE
                                          && own_rise[id][SOURCE_SCAN] > TOLERANCE && own_fall[id][SOURCE_SCAN] > TOLERANCE),
                       $sformatf("%0s delays of its own cells from the func gate's clock pin rise %0.4f fall %0.4f ns, from the scan gate's rise %0.4f fall %0.4f ns",
                                 name(id), own_rise[id][SOURCE_FUNC], own_fall[id][SOURCE_FUNC],
                                 own_rise[id][SOURCE_SCAN], own_fall[id][SOURCE_SCAN]));
            end
        end

        if (failures == 0) begin
            $display("RESULT: PASS, %0d checks", checks);
            $finish(0);
        end else begin
            $display("RESULT: FAIL, %0d of %0d checks failed", failures, checks);
            $fatal(1, "clock controller checks failed");
        end
    end

endmodule
