# Clock domain crossings
# adc_clk and link_clk are asynchronous to core_clk and axi_clk. Each crossing below goes through a
# two-flop synchronizer or is qualified by one, so its data path is bounded by the capture clock's
# period without clock latency, and its hold check is removed because the capture edge has no fixed
# relation to the launch edge.

# Reset synchronizer clears
# Both stages of every reset synchronizer are cleared asynchronously from rst_n or a soft reset bit.
# Assertion needs no timing, so the clear pins are only bounded; recovery and removal are timed from the
# synchronizer outputs to the reset flops (review R9).
# Where the clear comes from the synchronizer's own clock (the adc soft reset bit into
# u_adc_flush_reset), removing its hold check inside one clock is safe by this argument. While the clear
# is held, both stages are 0. On the edge at which it is released, the second stage samples the first,
# which is still 0, so the second stage stays 0 whether or not its clear has recovered; the first stage
# may resolve to 0 or 1, which is what the second stage is there to absorb. The output therefore rises
# one or two edges after the release, never on it, and no reset flop sees a partial release.
foreach {synchronizer clock} {
    u_core_reset core_clk
    u_axi_reset axi_clk
    u_adc_reset adc_clk
    u_adc_flush_reset core_clk
    u_adc_monitor_reset adc_clk
    u_link_reset link_clk
    u_link_fifo_reset link_clk
} {
    set clears [get_pins "$synchronizer/meta_q*/RESET_B $synchronizer/sync_q*/RESET_B"]
    set_max_delay -ignore_clock_latency $period($clock) -to $clears
    set_false_path -hold -to $clears
}

# Synchronizer first stages
# Every two-flop synchronizer (sync_bit) names its first stage meta_q, so whatever reaches its D pin from
# another clock is a crossing: the Gray pointers of both FIFOs, the window count, the clock monitors'
# toggles and the reset and halt handshakes. A bound of one capture period also keeps the bits of a
# Gray pointer within one capture edge of each other.
foreach {launch capture} {
    adc_clk core_clk
    core_clk adc_clk
    core_clk link_clk
    link_clk core_clk
} {
    set first_stages [get_pins */meta_q*/D]
    set_max_delay -ignore_clock_latency $period($capture) -from [get_clocks $launch] -to $first_stages
    set_false_path -hold -from [get_clocks $launch] -to $first_stages
}

# adc-to-core FIFO words
# The core reads an entry only after the write pointer has passed its synchronizer, two core cycles or
# more after the entry was written.
set_max_delay -ignore_clock_latency $period(core_clk) -from [get_cells u_adc_fifo/storage_q*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_adc_fifo/storage_q*] -to [get_clocks core_clk]

# Link FIFO words
# The link side loads a word only after the write pointer has passed its synchronizer.
set_max_delay -ignore_clock_latency $period(link_clk) -from [get_cells u_link_tx/u_link_fifo/storage_q*] -to [get_clocks link_clk]
set_false_path -hold -from [get_cells u_link_tx/u_link_fifo/storage_q*] -to [get_clocks link_clk]

# NCO step, a static setting into the adc domain
# The register file accepts a write of NCO_STEP only while its synchronized copy of the adc reset shows
# the adc domain in reset, so the NCO never adds a changing step.
set_max_delay -ignore_clock_latency $period(adc_clk) -from [get_clocks core_clk] -to [get_pins u_nco/phase_q*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_nco/phase_q*/D]
