Release 5: make signoff from a fresh clone of release 1.2's commit
==================================================================

Release 1.2 was to be the metal-ECO'd pair of Base 6 (Metal ECO 2, try 2), on
Kit update 7. It was not cut: no start of the clean run below reached its
end. Every record row was committed first, at 09df325 (the release
commit). The repository was then cloned into a new folder beside the working
tree, with an empty build folder (a link to an empty folder under
``/var/cache``) and an empty ``HOME``, and ``make signoff`` ran once, as one
command, with its exit status captured::

    HOME=<empty folder> make signoff; echo "make signoff exit status: $?"

Starts
------

Four starts were made, and none of them finished:

* At 50fece8 (Base 5, 20:46), the ``eco-signoff`` part failed within two
  minutes: it and the ``metal-engine`` part checked the same digest file at
  once, and one removed the other's temporary file. Digest files are now
  written under a name of each shell's own (2e696a7). Reading the parallel
  make after it showed that the number of parts run side by side shared its
  name with the sign-off runs' thread count, and so was eight, not three;
  it has a name of its own since 31d409d.
* At 2e696a7 (Base 5, 20:55), stopped after 15 minutes, once the views,
  ``eco-engine`` and ``metal-engine`` parts had passed, because Base 6
  replaced Base 5.
* At 09df325 (23:26), the kernel's out-of-memory killer stopped the
  ``eco-cluster-signoff`` part 37 minutes in, while two ``--release`` runs of
  the engine's configurations ran beside the clean run's three sign-off
  runs. The release runs and the clean run were stopped, and the clean run
  started again from a new clone, with nothing else beside it.
* At 09df325 (00:04), with nothing beside it, the run had passed the views,
  ``eco-engine``, ``cluster-views``, ``metal-engine``, ``signoff-engine``
  (``prs_engine``: SIGNOFF PASS, 29 checks), ``eco-signoff``
  (``prs_engine_eco``: SIGNOFF PASS, 30), ``cluster-check-bumps``,
  ``eco-cluster``, ``metal-signoff`` (``prs_engine_metal_eco``: SIGNOFF PASS,
  30), ``metal-cluster`` and ``check-bad-metal`` parts by 00:41, and the
  cluster's sign-off runs were under way when the machine restarted at about
  01:00. The restart ended every run and emptied the build folders, so the
  cluster's verdicts, ``signoff run --release`` and ``make handoff`` were
  never made, and the part logs are gone. The verdicts above were read from
  the run's log while it ran.

What followed
-------------

Base 7 took the revision into the RTL together with a mend of the table
fill (``runs/base-7.rst``), so the metal-ECO'd pair of Base 6 is no longer
the state for hand-off, and release 1.2 was not made again.
