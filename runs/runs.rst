Runs
====

Every run of the flow is a row here. Timing is ``func`` mode at the slow corner
(ss, 1.60 V, 100 C) with 5% derates, the SRAM's 10% derate and the setup
uncertainty, with ideal clocks before the clock tree. Area is the core area.
A run that decided something has a record in this folder.

===  =======  ==============  ======  ======  ======  ========  =====  ========  ======  ==========================
run  commit   stage reached   WNS ns  TNS ns  hold    overflow  DRC    core mm2  cells   record
===  =======  ==============  ======  ======  ======  ========  =====  ========  ======  ==========================
1    (tree)   placement       +0.676  0.000   n/a     n/a       n/a    4.462     49,888  first_placement.rst
2    3f73fed  placement       +0.262  0.000   n/a     n/a       n/a    4.462     49,801  first_placement.rst
===  =======  ==============  ======  ======  ======  ========  =====  ========  ======  ==========================

Hold, overflow and DRC count are not applicable before the clock tree and
routing, which no run has reached yet.

Run 1 ran on RTL that was not yet committed, in the state just before the
commit of the control units; run 2 is the committed design.
