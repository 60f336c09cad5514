======================================
Release 1.1 functional ECO
======================================

The files here made release 1.1: the detection floor patched into the
routed 1.0 layout as a functional ECO, with its timing repair, routing and
sign-off configuration. From release 2.0 on, the floor is part of the main
RTL and a new layout carries it, so these stages are no longer built and CI
does not run them.

They run at commit 2a958ca (tag ``v1.1``), where they sit at their working
paths: ``eco/`` as here, ``mk/eco.mk`` and ``mk/eco_trial.mk`` (here in
``eco/mk/``) and ``signoff/prach_eco.toml`` with
``signoff/prach_eco.frozen.toml`` (here in ``eco/signoff/``).

::

    git checkout 2a958ca
    make signoff

The run records are runs/r10_floor_eco.rst to runs/r13_floor_eco_signed_off.rst.
