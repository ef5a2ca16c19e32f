Bad input of the functional ECO
===============================

``rev2_enable.patch`` is revision 2 with the hold of ``drop_count`` coded as an enable, written by hand.
Synthesis then names the 16 registers ``$_DFFE_PN0P_``, which Release 1.7's database lacks, and
``make test-eco-stop`` shows the functional patch (``eco/function_patch.tcl``) stopping on the first of them.
