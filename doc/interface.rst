Typhoon-ACQ interface
=====================

This document gives what you see at the ports and in the registers of
``typhoon_acq``. The function behind them is in the specification
(doc/plan.rst). Cycles are rising edges of the named clock, and a testbench
that drives inputs after an edge and samples outputs at the next edges sees
exactly the timing given here.

Ports
-----

=======================  ====  ========  ===========  ==========================================
Port                     Dir   Width     Clock        Meaning
=======================  ====  ========  ===========  ==========================================
``clk_core``             in    1                      core clock, 941 ps
``clk_reg``              in    1                      register-port clock, 8 ns
``rst_core_n``           in    1         async        core reset, active low
``rst_reg_n``            in    1         async        register-port reset, active low
``smp_in_valid``         in    1         clk_core     sample word valid
``smp_in_data``          in    384       clk_core     12 symbols, lane l in bits 32l+31:32l
``smp_out_valid``        out   1         clk_core     delayed sample word valid
``smp_out_data``         out   384       clk_core     delayed sample word, 0 when not valid
                                                      except until the third edge after
                                                      ``rst_core_n`` falls
``smp_out_first``        out   1         clk_core     word holds a burst's first payload symbol
``smp_out_lane``         out   4         clk_core     lane of that symbol, 0 unless first
``seed_valid``           out   1         clk_core     seed bus valid
``seed_data``            out   192       clk_core     seed or update, 0 when not valid
                                                      except until the third edge after
                                                      ``rst_core_n`` falls
``dsc_valid``            in    1         clk_core     descriptor valid
``dsc_data``             in    32        clk_core     descriptor
``dsc_ready``            out   1         clk_core     descriptor queue can take a word
``reg_req``              in    1         clk_reg      access request, four-phase
``reg_we``               in    1         clk_reg      1 = write
``reg_addr``             in    16        clk_reg      register address (one per 32-bit word)
``reg_wdata``            in    32        clk_reg      write data
``reg_ack``              out   1         clk_reg      access done
``reg_rdata``            out   32        clk_reg      read data, 0 unless ``reg_ack`` is 1
                                                      except until the third edge after
                                                      ``rst_reg_n`` falls (power-up included)
``test_mode``            in    1         static       1 in scan shift, 0 in function
``scan_en``              in    1         static       1 in scan shift, 0 in function
``scan_in``              in    16        shift        chain inputs
``scan_out``             out   16        shift        chain outputs
=======================  ====  ========  ===========  ==========================================

Sample streams
~~~~~~~~~~~~~~

The sample input has no stall. ``smp_out`` repeats ``smp_in`` D cycles later,
valid pattern included, while the engine stays enabled: sampled at the same
edges, ``smp_out`` at edge c + D equals ``smp_in`` at edge c.
``smp_out_first`` is 1 on the word that holds the first payload symbol of a
burst that was found, and ``smp_out_lane`` then gives its lane.

Descriptors
~~~~~~~~~~~

A descriptor transfers at an edge where ``dsc_valid`` and ``dsc_ready`` are
both 1. ``dsc_data`` must be stable while ``dsc_valid`` is 1 and ``dsc_ready``
is 0. The queue holds four descriptors and ``dsc_ready`` is 1 while fewer than
three are held, so a MAC that holds ``dsc_valid`` high against a full queue
loses no descriptor and sends none twice. The format is in the specification.

Seed bus
~~~~~~~~

``seed_valid`` marks one 192-bit message. For each burst that is found the
bus carries one seed (kind 1) and then its updates (kind 2), in burst order.
The seed appears in the same cycle as word w0 + 63 at ``smp_out`` (w0 holds
the last sync symbol), before the first payload word, unless its flag
``late`` is set. The format is in the specification.

Register port
~~~~~~~~~~~~~

An access starts when ``reg_req`` rises, with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable from then until ``reg_ack`` rises. ``reg_ack`` rises when
the access is done, with ``reg_rdata`` valid and stable while ``reg_ack`` is
1. You then lower ``reg_req``, and ``reg_ack`` falls after it. Start the next
access only after ``reg_ack`` has fallen. An access takes about 4 ``clk_reg``
cycles and 8 ``clk_core`` cycles. While the core is in reset a request waits,
and it is performed when the core leaves reset.

Registers
---------

Addresses count 32-bit words. Unlisted addresses read 0 and ignore writes.
Bits that a register does not list read 0.

========  ==============  ====  ===========  ===============================================
Address   Name            Acc   Reset        Fields
========  ==============  ====  ===========  ===============================================
0x0000    ``ID``          RO    0x7AC10001   block identifier and revision
0x0001    ``CTRL``        RW    0            [0] ``enable``
0x0002    ``DELAY``       RW    256          [9:0] requested D
0x0003    ``STATUS``      RO    see below    [9:0] applied D, [12:10] descriptors held,
                                             [15:13] bursts in the line, [16] ``enable``
                                             as applied, [17] BIST busy
0x0004    ``CORR``        RW    144          [9:0] ``thresh``, correlator threshold
0x0005    ``LOOP``        RW    0x00000564   [3:0] ``mu_rot``, [7:4] ``mu_phase``,
                                             [11:8] ``mu_freq``, gains as right shifts
0x0006    ``LIMITS``      RW    0x00100040   [15:0] ``jump``, [31:16] ``weak``
0x0008    ``CNT_DSC``     RO    0            descriptors accepted
0x0009    ``CNT_HIT``     RO    0            preambles found
0x000A    ``CNT_MISS``    RO    0            windows closed without a preamble
0x000B    ``CNT_SEED``    RO    0            seeds sent
0x0010    ``BIST_CTRL``   WO                 write [0] = 1 to start, reads 0
0x0011    ``BIST_STAT``   RO    0            [8:0] fail per macro, [16] done, [17] busy
0x0020    ``MEM_SEL``     RW    0            [7:0] ONU, [9:8] memory: 0 rot, 1 frq, 2 sta
0x0021    ``MEM_CMD``     RW    0            write 1 = read, 2 = write; reads [0] busy
0x0022    ``MEM_WDATA0``  RW    0            write data bits 31:0
0x0023    ``MEM_WDATA1``  RW    0            bits 63:32
0x0024    ``MEM_WDATA2``  RW    0            bits 95:64
0x0025    ``MEM_WDATA3``  RW    0            bits 127:96
0x0026    ``MEM_RDATA0``  RO    0            read data bits 31:0
0x0027    ``MEM_RDATA1``  RO    0            bits 63:32
0x0028    ``MEM_RDATA2``  RO    0            bits 95:64
0x0029    ``MEM_RDATA3``  RO    0            bits 127:96
========  ==============  ====  ===========  ===============================================

The counters count modulo 2^32 from the core reset.

BIST fail bits, bit 0 upwards: ``u_dly.u_mem[0]`` to ``u_dly.u_mem[5]``,
``u_state.u_rot``, ``u_state.u_frq``, ``u_state.u_sta``.

Where requests meet
-------------------

=============================================  ==============================================
Case                                           Outcome
=============================================  ==============================================
Descriptor while three entries are held        the transfer in that edge is taken into the
                                               fourth slot; ``dsc_ready`` is already 0 for
                                               the next edge
Host memory command while bursts run           the datapath's load or write-back goes first;
                                               the host command waits for the next free
                                               cycle and ``MEM_CMD`` reads busy until done
Host write and a write-back to one ONU entry   the order is free: the entry ends with
                                               whichever was last. Write an ONU's entries
                                               only while it has no burst in the line
``MEM_CMD`` written while busy                 ignored
``BIST_CTRL`` written while ``enable`` is 1    ignored
``CTRL.enable`` set while BIST is busy         ignored: the engine stays disabled
``MEM_CMD`` written while BIST is busy         ignored
Write to ``DELAY``                             takes effect at the next rising edge of
                                               ``CTRL.enable``; ``STATUS`` shows the
                                               applied value
``DELAY`` out of range                         applied as 192 below 192 and 512 above 512
``LIMITS`` written with bursts in the line     a burst uses ``jump`` as it stood at its
                                               state load, three cycles after its word
                                               w0 + 1 is at ``smp_out``, and ``weak`` as
                                               it stood at the end of its solve
Access in flight at a core reset               performed again after the reset, on the
                                               reset values, then acknowledged
Access in flight at a register-port reset      performed once or not at all, not
                                               acknowledged
First access after either reset ends           accepted and performed once both domains are
                                               out of reset
=============================================  ==============================================

BIST
----

BIST runs March C- on all nine macros at once: write 0 upwards; read 0 and
write 1 upwards; read 1 and write 0 upwards; read 0 and write 1 downwards;
read 1 and write 0 downwards; read 0. Every entry of every macro is 0 at the
end. A run takes 10 x 256 operations plus a few cycles, under 2,600
``clk_core`` cycles. Start it only while ``CTRL.enable`` is 0.
