r02: first placement with one rotator pipeline
===============================================

The full RTL with ROTATORS = 1 went through the project's floorplan, macro, pin, scan, grid and placement scripts. The die came out at 1529.28 x 2294.46 um from the outline formula, and placement at 49.7% utilization before the clock tree.

The worst setup path ran from the fit's factor row select to the multiplier's operand register::

    u_fit.read_row[2]$_DFF_P_/Q    fanout 3     0.570
    place34334/X (sg13g2_buf_1)     fanout 7     1.507
    ... seven more buffers ...                    4.833
    u_fit.u_mac.op_a_im[15]/D                     6.959
    slack (VIOLATED)                             -0.577

The select fans out to several hundred mux inputs. IHP's Liberty limits every net to a fanout of 8, and the repair step built the tree as a chain of small buffers, about 0.45 ns a level. The next paths had the same shape (the score candidate into the scorer) or were the fit's accumulate loop. Hold at the fast corner was -0.602 ns with ideal clocks, mostly SRAM write data into the published factor, which is left to hold repair after the clock tree.

Fixes that followed: a timing repair step after detailed placement in the flow, and in the fit one-hot read selects decoded a cycle early, a second copy of the accumulator that takes the clear out of the adder loop, and prefix adders for every carry-propagate add (r03).
