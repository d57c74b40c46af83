Release 1.4's change (record)
=============================

These files are the record of release 1.4's change, the single-issue setting added to release 1.3's layout by a
metal-only ECO (run r29, runs/r29-release-1-4.rst). Since release 1.5 the patches are in the main sources: rtl.patch,
model.patch and tb.patch were applied to rtl/, model/ and tb/, so ``u_cracker.issue_single`` is a design register
under its RTL name and the assertions' reset guard (review item R13-6) is in the main RTL.

Release 1.4's layout is no longer built from the main line. It is rebuilt from its commit, ``53e9445``: ``make
single-eco`` in a checkout of that commit writes its final DEF (sha256 ``208b60f1``), and ``make signoff`` there signs
it off with the configuration of its time.

On the main line:

* rtl.patch is read by ``make setting-mutants``, which takes it out of a copy of the RTL to give release 1.3's RTL,
  one of the faults that the bench must fail.
* changes.txt and spares_used.txt are the change file and the list of spares in use of that ECO. The metal-only
  stage (doc/integration.rst, Spare cells) takes change files of this form.
