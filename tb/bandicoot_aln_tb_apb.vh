// APB MASTER

// Inputs change on the falling edge of apb_pclk and outputs are sampled a
// quarter period before the rising edge, so that a combinational or a
// registered apb_pready are both read at the edge that ends the transfer.
task automatic apb_transfer(input logic write, input logic [13:0] address,
                            input logic [31:0] write_data, input logic start_now,
                            output logic [31:0] read_data, output logic error,
                            output logic aborted);
    int waited;
    logic done;

    read_data = 32'd0;
    error = 1'b0;
    aborted = 1'b0;
    done = 1'b0;
    waited = 0;
    if (!start_now) @(negedge apb_pclk);

    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;

    while (!done) begin
        #(pclk_period / 4.0);
        if (!apb_presetn) begin
            aborted = 1'b1;
            done = 1'b1;
        end else if (apb_pready === 1'b1) begin
            read_data = apb_prdata;
            error = apb_pslverr;
            done = 1'b1;
            if (!write && !error && ^apb_prdata === 1'bx)
                fail($sformatf("APB read of 0x%04h returned unknown data", address));
            if (^apb_pslverr === 1'bx)
                fail($sformatf("apb_pslverr unknown at the end of an access to 0x%04h", address));
        end else if (waited > APB_TIMEOUT_CYCLES) begin
            fail($sformatf("APB %s of 0x%04h got no apb_pready in %0d apb_pclk cycles",
                           write ? "write" : "read", address, APB_TIMEOUT_CYCLES));
            finish_run();
        end
        if (aborted) begin
            apb_psel = 1'b0;
            apb_penable = 1'b0;
        end
        @(negedge apb_pclk);
        waited++;
    end

    apb_psel = 1'b0;
    apb_penable = 1'b0;
    note_progress();
endtask

task automatic reg_write(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error, aborted;

    apb_transfer(1'b1, address, data, 1'b0, unused, error, aborted);
    if (error || aborted)
        fail($sformatf("write of 0x%08h to 0x%04h: %s", data, address,
                       aborted ? "aborted" : "unexpected apb_pslverr"));
endtask

task automatic reg_read(input logic [13:0] address, output logic [31:0] data);
    logic error, aborted;

    apb_transfer(1'b0, address, 32'd0, 1'b0, data, error, aborted);
    if (error || aborted)
        fail($sformatf("read of 0x%04h: %s", address,
                       aborted ? "aborted" : "unexpected apb_pslverr"));
endtask

task automatic reg_expect(input logic [13:0] address, input logic [31:0] expected,
                          input string name);
    logic [31:0] data;

    reg_read(address, data);
    if (data !== expected)
        fail($sformatf("%s (0x%04h) read 0x%08h, expected 0x%08h", name, address, data, expected));
endtask

// Accesses that must be refused
task automatic write_expect_error(input logic [13:0] address, input logic [31:0] data,
                                  input string why);
    logic [31:0] unused;
    logic error, aborted;

    apb_transfer(1'b1, address, data, 1'b0, unused, error, aborted);
    if (!error)
        fail($sformatf("write of 0x%08h to 0x%04h (%s) completed without apb_pslverr",
                       data, address, why));
endtask

task automatic read_expect_error(input logic [13:0] address, input logic zero_data,
                                 input string why);
    logic [31:0] data;
    logic error, aborted;

    apb_transfer(1'b0, address, 32'd0, 1'b0, data, error, aborted);
    if (!error)
        fail($sformatf("read of 0x%04h (%s) completed without apb_pslverr", address, why));
    else if (zero_data && data !== 32'd0)
        fail($sformatf("read of 0x%04h (%s) returned 0x%08h with apb_pslverr, expected 0",
                       address, why, data));
endtask

// STATUS POLLING
task automatic wait_status(input logic [31:0] mask, input logic [31:0] value,
                           input int limit, input string what);
    logic [31:0] status;
    int polls;

    polls = 0;
    reg_read(ADDR_STATUS, status);
    while ((status & mask) !== value && polls < limit) begin
        reg_read(ADDR_STATUS, status);
        polls++;
    end
    if ((status & mask) !== value)
        fail($sformatf("STATUS stayed 0x%08h after %0d reads waiting for %s", status, polls, what));
endtask

// MEMORY WINDOWS
task automatic load_table;
    for (int i = 0; i < 2048; i++)
        reg_write(ADDR_HASH_WINDOW + 14'(4 * i), case_table[i]);
endtask

task automatic load_preload;
    for (int i = 0; i < 1024; i++)
        reg_write(ADDR_GRID_WINDOW + 14'(4 * i), case_preload[i]);
endtask

task automatic check_grid;
    logic [31:0] data;
    int mismatches;

    mismatches = 0;
    for (int i = 0; i < 1024; i++) begin
        reg_read(ADDR_GRID_WINDOW + 14'(4 * i), data);
        if (data !== case_grid[i]) begin
            mismatches++;
            if (mismatches <= 4)
                fail($sformatf("vote grid word %0d (bank %0d word %0d half %0d) read 0x%08h, expected 0x%08h",
                               i, i / 256, (i % 256) / 2, i % 2, data, case_grid[i]));
        end
    end
    if (mismatches > 4)
        fail($sformatf("vote grid: %0d of 1024 words differ", mismatches));
endtask
