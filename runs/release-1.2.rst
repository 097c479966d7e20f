release-1.2: the metal-only ECO's release sign-off
===================================================

Release 1.2 is commit 6321b53: release 1.1's layout with ``REVISION`` and
``STATUS[3]`` wired onto its spare cells in metal alone (run eco-2). Its
design files, scripts and limits are those of every later commit, which
change tests and documents only. Three runs were made from clean checkouts:
``make signoff`` and the release run of the sign-off command on its build
at 6321b53, and ``make regression`` at 4a522f0.

@SIGNOFF@
