===========================
Stint-FDE interface
===========================

1 Ports
=======

Every port of ``stint_fde`` is listed in the table below. The clock column
names the clock that the port is timed against.

=================  =====  ======  =========  ===============================================
Port               Dir    Width   Clock      Function
=================  =====  ======  =========  ===============================================
clk_smp            in     1       -          sample clock, 80 MHz; test clock in scan mode
rst_smp_n          in     1       async      sample-side reset, low active
s_axis_tdata       in     24      clk_smp    I in 11:0, Q in 23:12
s_axis_tvalid      in     1       clk_smp    input sample valid
s_axis_tready      out    1       clk_smp    input sample accepted
s_axis_tuser       in     1       clk_smp    first sample of a block
m_axis_tdata       out    32      clk_smp    I in 11:0, Q in 23:12, noise in 31:24
m_axis_tvalid      out    1       clk_smp    output symbol valid
m_axis_tready      in     1       clk_smp    demapper ready
m_axis_tuser       out    1       clk_smp    symbol 0 of a block
m_axis_tlast       out    1       clk_smp    symbol 223 of a block
hclk               in     1       -          fabric clock, 50 MHz
hresetn            in     1       hclk       register reset, low active
ahb_sel            in     1       hclk       HSEL
ahb_addr           in     12      hclk       HADDR
ahb_trans          in     2       hclk       HTRANS
ahb_write          in     1       hclk       HWRITE
ahb_size           in     3       hclk       HSIZE
ahb_burst          in     3       hclk       HBURST (not used)
ahb_prot           in     4       hclk       HPROT (not used)
ahb_mastlock       in     1       hclk       HMASTLOCK (not used)
ahb_ready          in     1       hclk       HREADY
ahb_wdata          in     32      hclk       HWDATA
ahb_rdata          out    32      hclk       HRDATA
ahb_readyout       out    1       hclk       HREADYOUT
ahb_resp           out    1       hclk       HRESP
irq                out    1       hclk       interrupt, high active
test_mode          in     1       static     1 in scan mode
scan_en            in     1       clk_smp    scan shift enable
scan_in            in     8       clk_smp    scan chain inputs
scan_out           out    8       clk_smp    scan chain outputs
=================  =====  ======  =========  ===============================================

2 AHB-Lite
==========

The register block is an AHB-Lite slave with zero wait states. A transfer is
taken when ahb_sel, ahb_ready and ahb_trans[1] (NONSEQ or SEQ) are high in
the address phase. Only word transfers to word-aligned addresses are
accepted; any other size or alignment gets a two-cycle ERROR response and
changes nothing. Reads of unmapped addresses return 0 and writes to them are
ignored, both with OKAY. A write takes effect at the end of its data phase,
so a read in the next transfer returns the new value.

While hresetn is low, ahb_readyout is high, ahb_resp is OKAY and no transfer
is taken. While rst_smp_n is low the register block works as usual; the
status registers keep their last values until the first status transfer after
the sample side leaves reset (section 3).

3 Registers
===========

The registers are listed in the table below. Offsets are byte addresses.

======  ==========  ======  ===========  =============================================
Offset  Name        Access  Reset        Fields
======  ==========  ======  ===========  =============================================
0x000   ID          RO      0x46444531   identification
0x004   MOD         RW      0x00000001   1:0 modulation code (specification 3.2)
0x008   NP_COEF     RW      0x00000000   7:0 c1, 15:8 c2, 23:16 c3, 31:24 c4, each
                                         signed Q1.6
0x00C   EST_MU      RW      0x00000004   3:0 estimator step shift mu
0x010   BLOCKS      RO      0x00000000   15:0 blocks sent, 31:16 blocks started
0x014   ESTIMATES   RO      0x00000000   15:0 estimations ended
0x018   NOISE       RO      0x00000000   31:0 estimator noise figure N_f
0x01C   FRAMING     RO      0x00000000   15:0 discarded partial blocks and samples
0x020   IRQ_STATUS  W1C     0x00000000   0 block sent, 1 framing discard
0x024   IRQ_ENABLE  RW      0x00000000   1:0 enables for IRQ_STATUS
======  ==========  ======  ===========  =============================================

Unused bits read 0, and writes to them are ignored. BLOCKS counts a block as
sent when its m_axis_tlast transfer is taken, and counts as started every
block that the sequencer starts, including those equalized without valid
weights, which are never sent. BLOCKS, ESTIMATES and FRAMING wrap at 16 bits.

The counters and N_f reach their registers by the status transfer, a
four-phase handshake that the register block requests continuously
(specification section 12). Each transfer samples them on a clk_smp edge and
loads the registers on the third hclk edge after it, and transfers follow
each other after three edges of each clock each way (specification 13.2), 130
to 195 ns apart at the clocks of specification 13.1. A change of a counter or
of N_f, and so an interrupt event, reaches its register 52.5 to 255 ns after
the clk_smp edge that makes it.

irq is high while any enabled bit of IRQ_STATUS is set. A status bit is set
when a status transfer shows its counter increased by 1 to 32,767 since the
previous transfer. The sample side's counters restart from zero at its reset,
and it marks the first transfer after that reset with a flag that it sends
with the counters; that transfer is measured from zero, so a reset of the
sample side alone sets nothing and every event counted after its release sets
its bit. The first transfer after hresetn only loads the reference: it
samples the counters on the third clk_smp edge after its request, which rises
on the third hclk edge after the release, 85 to 97.5 ns after a release at an
hclk edge at the clocks of specification 13.1, and events counted before that
edge set no bit. When a write clears a bit in the same cycle as an event sets
it, the bit is set.

MOD, NP_COEF and EST_MU are taken by each block through the configuration
snapshot (specification section 12). Its request rises on the clk_smp edge
after the block's first sample is accepted, and the holding registers sample
the registers on the third hclk edge after the request, so a write applies to
the block when its data phase ends by the second hclk edge after the request:
at the clocks of specification 13.1, always when it ends within 32.5 ns of
the clk_smp edge that accepts the first sample, and never when it ends more
than 52.5 ns after it. While the previous snapshot's handshake is still
running, the request waits until the third clk_smp edge after that
handshake's acknowledge falls, which adds up to 195 ns.
