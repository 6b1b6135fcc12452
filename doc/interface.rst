Ibadan-CFR interface
====================

This document gives what is seen at the ports and in the registers of
``ibadan_cfr``, enough to verify the block from. Its function is given in the
Ibadan-CFR specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``dsp_clk``
     - in
     - 1
     -
     - sample clock, 921.6 MHz
   * - ``dsp_rst_n``
     - in
     - 1
     - async
     - dsp-side reset, active low
   * - ``in_b0_i``, ``in_b0_q``, ``in_b1_i``, ``in_b1_q``
     - in
     - 16
     - ``dsp_clk``
     - input sample, Q1.15
   * - ``in_b0_valid``, ``in_b1_valid``
     - in
     - 1
     - ``dsp_clk``
     - sample present
   * - ``in_b0_sym``, ``in_b1_sym``
     - in
     - 1
     - ``dsp_clk``
     - symbol strobe, read only with valid
   * - ``out_b0_i``, ``out_b0_q``, ``out_b1_i``, ``out_b1_q``
     - out
     - 16
     - ``dsp_clk``
     - output sample, Q1.15; zero when valid is low
   * - ``out_b0_valid``, ``out_b1_valid``
     - out
     - 1
     - ``dsp_clk``
     - sample present
   * - ``out_b0_sym``, ``out_b1_sym``
     - out
     - 1
     - ``dsp_clk``
     - symbol strobe; low when valid is low
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB-side reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - APB3
   * - ``apb_paddr``
     - in
     - 14
     - ``apb_clk``
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data; every writable field lies in bits 27:0, so bits 31:28 are never read
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data, valid with PREADY on a read
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - transfer end and error (see APB transfers)
   * - ``scan_en``
     - in
     - 1
     - test
     - shift enable; also opens every clock gate
   * - ``scan_mode``
     - in
     - 1
     - test
     - bypasses the reset synchronisers; low in functional use
   * - ``scan_in``
     - in
     - 16
     - test
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - test
     - chain outputs

Sample ports
------------

A sample is transferred in each cycle whose rising ``dsp_clk`` edge sees
``in_bX_valid`` high. There is no back-pressure: the block accepts one sample
per branch per cycle. A sample appears at the output ports 12 cycles after the
cycle in which it was offered, with the data of the sample D valid samples
earlier (see the alignment delay in the specification). Outside a valid cycle
the output data and symbol strobe are zero.

After ``dsp_rst_n`` rises, ``in_b0_valid`` and ``in_b1_valid`` must be low at
the first three rising edges of ``dsp_clk``. A sample offered at the first two
is discarded, and one offered at the third is taken or discarded depending on
where the release falls against the synchroniser. The first sample may be
offered at the fourth edge, and it is always taken. The reset reaches the ports
through the same synchroniser: from the third edge after ``dsp_rst_n`` falls
(the fourth where the fall lands in the synchroniser's setup window) until the
release no sample is taken and ``out_bX_valid`` is low.

APB transfers
-------------

The slave follows APB3. A transfer starts when the slave sees ``apb_psel``
and ends on the edge where ``apb_penable`` and ``apb_pready`` are both high.
PREADY and PSLVERR are low from the third ``apb_clk`` edge after
``apb_rst_n`` falls (the fourth where the fall lands in the synchroniser's
setup window). Until then the slave can still end a transfer that the master
has dropped. They stay low while the slave is in reset, so a transfer that
begins then only gains wait states. The earliest
edge at which a transfer can end is the fourth ``apb_clk`` edge after
``apb_rst_n`` rises (the fifth where the release falls in the synchroniser's
setup window).

Registers at 0x0000 and 0x0004 are served on the APB side and end with no
wait state. Every other address crosses to the dsp side through the bridge.
At the rated clocks such an access ends after four wait states for a register
or a refused address, four or five for a snapshot word and five for a COEF
word, a synchroniser that resolves late included. An access that a dsp reset
ends with PSLVERR takes up to six.

An access to the dsp side that the slave starts from the fourth ``apb_clk``
edge after ``dsp_rst_n`` falls up to the second edge after it rises ends at
once with PSLVERR and changes nothing. One that starts between the fall and
that fourth edge ends with PSLVERR after up to three wait states, and also
changes nothing. At the third edge after the rise an access is refused or
carried out, and from the fourth edge on it is carried out.

An unmapped address ends with PSLVERR and reads as zero. A write to a
read-only register or field, SNAPLO and SNAPHI included, is ignored and ends
without PSLVERR, also while the branch is armed or capturing.

The version field of ID and the spare bits of BRIDGE are driven by tie cells,
so a revision made in metal alone can change them. Releases 1.2 to 1.4 and
2.0 to 2.1 read version 3. Software must ignore the spare bits.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x43465230 + TAPS
     - [31:8] 0x434652, [7:4] version 3, [3:0] ``TAPS``
   * - 0x0004
     - BRIDGE
     - RO, [1] W1C
     - 0
     - [0] dsp side ready, [1] ERROR, [3:2] spare, read 0
   * - 0x0100 + 0x100 b
     - CTRL
     - RW
     - 0
     - [0] staged enable of branch b
   * - 0x0104 + 0x100 b
     - GAIN
     - RW
     - 0x400
     - [11:0] staged gain, Q2.10
   * - 0x0108 + 0x100 b
     - SET
     - RW
     - 0
     - [3:0] staged set number
   * - 0x010C + 0x100 b
     - COMMIT
     - WO, reads 0
     - 0
     - [0] write 1 to commit the staged set, gain and enable
   * - 0x0110 + 0x100 b
     - DELAY
     - RW
     - 0
     - [7:0] alignment delay D in samples (see Where requests meet)
   * - 0x0114 + 0x100 b
     - STATUS
     - RO
     - 0x00040000
     - [0] pending, [1] loaded, [2] has set, [3] enabled, [7:4] set in force, [19:8] gain in force
   * - 0x0118 + 0x100 b
     - SNAP
     - RW
     - 0
     - write: [0] arm, [1] start at a marked sample; read: [0] armed, [1] capturing, [2] done, [3] marked mode
   * - 0x1000 + 32 s + 4 w
     - COEF
     - RW
     - RAM
     - word w (0 to 7) of set s (0 to 15), [27:0]
   * - 0x2000 + 0x1000 b + 8 n
     - SNAPLO
     - RO
     - RAM
     - captured sample n (0 to 511): [15:0] output I, [31:16] output Q
   * - 0x2004 + 0x1000 b + 8 n
     - SNAPHI
     - RO
     - RAM
     - [7:0] error code I, [15:8] error code Q, [16] sym, [17] clip I, [18] clip Q, [22:19] set, [23] enabled

Bits outside the listed fields read as zero, and writes to them are ignored.

BRIDGE[0] reads 0 from the fourth ``apb_clk`` edge after ``dsp_rst_n`` falls
up to the second edge after it rises, 1 from the fourth edge after the rise,
and either at the edges between, as the refusals in APB transfers.

ERROR in BRIDGE is set at the edge that ends a transfer with PSLVERR, so the
next transfer reads it. It stays set through later transfers until a completed
write to BRIDGE with bit 1 high clears it, or the APB reset does. A write with
bit 1 low leaves it, and the dsp reset does not touch it. A write to BRIDGE
always ends without PSLVERR, so no transfer both sets and clears the flag.
Were both to meet at one edge, the set would win.

``b`` is the branch (0 or 1). In STATUS, pending means a commit has been made
and not yet bound, loaded means its load has completed and it waits for a
marked sample, has set means a commit has bound since the dsp reset, enabled
and set in force are those at the loop stage, and gain in force is the one at
the gain stage.

The arm of a SNAP write reaches the dsp side during its transfer. Capture then
starts at the first valid sample (in marked mode, the first marked one) that
reaches the output stage after the arm reaches the dsp side. A SNAP write with
bit 0 low has no effect. Only the dsp reset withdraws an arm. In SNAP, done
means 512 samples were written since the last arm. The set field of a
snapshot word is zero before the first binding.

Coefficient words
-----------------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [14:0]
     - threshold T, unsigned, output LSB
   * - 0
     - [17:15]
     - error scale E
   * - 0
     - [19:18]
     - first-tap shift k1 (h1 = 2^-k1)
   * - 0
     - [20]
     - first-tap sign s1 (1 is negative)
   * - 1 to 7
     - [9:0]
     - tap w + 1, real part, Q1.9
   * - 1 to 7
     - [19:10]
     - tap w + 1, imaginary part, Q1.9

Other bits are stored and ignored. COEF reads return the stored 28 bits.
Coefficient RAMs are not cleared by any reset, so firmware writes every word
of a set before it commits that set.

Commits and switches
--------------------

A write of 1 to COMMIT copies the staged set, gain and enable into the
branch's pending switch, sets pending and clears loaded. The loader then reads
the set into the branch's shadow registers and sets loaded. The first marked
sample that reaches the gain stage while loaded is set binds the switch: gain,
threshold, taps, scale and enable all take effect on that sample, and pending
and loaded clear. The load starts when the commit reaches the dsp side, so the
switch can bind before the COMMIT transfer ends. The load completes within 16 ``dsp_clk`` cycles of the commit reaching the dsp side, so
a commit whose APB transfer ends 80 ns before a marked sample enters the
input ports binds to that sample at the latest.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Commit while an earlier commit of the branch is pending, loading or loaded
     - The new commit replaces the old one, which never binds. The load starts again with the new set.
   * - Commit in the same cycle as the binding of the previous switch
     - The previous switch binds. The new commit becomes pending.
   * - Loads of both branches requested together
     - Branch 0 loads first, then branch 1. Both finish within 13 cycles.
   * - COEF write or read and a load on the same RAM
     - The load finishes first and sees the old word. The APB access waits.
   * - COEF write and a load on the other RAM
     - The order is free. The load sees the old or the new word only of the RAM it reads.
   * - Staged register write after a commit
     - The commit keeps the values it copied. The new value waits for the next commit.
   * - SNAP arm while the branch is armed or capturing
     - Ignored, and the transfer ends with PSLVERR.
   * - SNAPLO or SNAPHI read while the branch is armed or capturing
     - Ends with PSLVERR and reads zero.
   * - Capture of both branches in one cycle
     - Both write. Each branch has its own RAMs.
   * - DELAY write while no sample is offered from the start of its transfer to its end
     - The new D applies from the next sample.
   * - DELAY write while samples stream
     - The output slots of the samples offered during the transfer and of the next D samples after it (the new D) are unspecified.
   * - DELAY write of the value in force
     - No effect.
   * - APB reset during an access to the dsp side
     - The access is dropped. A write may or may not have taken effect.
   * - dsp reset during an access to the dsp side
     - The access ends with PSLVERR, or completes if its acknowledge was seen first. The reset then clears the settings.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
     - Clears
     - Keeps
   * - ``dsp_rst_n``
     - 40 ns, both clocks running
     - dsp-side registers, filter state, delay write count, snapshot state
     - RAM contents, APB side with BRIDGE ERROR
   * - ``apb_rst_n``
     - 40 ns, both clocks running
     - APB slave with BRIDGE ERROR, APB half of the bridge
     - dsp side, settings, streams

Either reset may be applied alone, in mid-traffic, or both together in any
order. After the dsp reset both branches are disabled with unity gain, no set
and delay 0, and the first commit is needed to enable them.

Earlier releases
----------------

Release 1.1 reads version 2 and release 1.0 version 1. Neither has ERROR.
Their BRIDGE[1] is a spare bit that reads 0, and every write to BRIDGE is
ignored.

Releases 1.0 to 1.3 and 2.0 take a request's address, data and direction from
the APB pins at the edge that launches it, whether or not PSEL is still high.
Where ``apb_rst_n`` falls after the slave has accepted an access to the dsp
side and before the bridge launches it, what the idle bus carries is written
to the address it carries. The rest of this document holds for those releases
as well.
