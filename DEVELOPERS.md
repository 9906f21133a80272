# Working on Lippe-IRT

## Build folder

Every stage writes under `build/`. Make it a link to an empty folder outside
the checkout before the first build, for example:

    mkdir -p /var/cache/lippe_irt/build && ln -sfn /var/cache/lippe_irt/build build

The link is not committed, so CI and every release run begin empty. A stage
is redone when the content of its inputs changes, not their dates.

## Locked limits

`signoff/lippe_irt.limits.toml` holds the specification's targets as the
project's lock gives them, and nobody edits it here. When a new lock is handed
out, copy it over the checkout from the folder LOCK that it comes in, leaving
the project's own list of open items alone:

    rsync -rl --exclude pending LOCK/ .

`signoff run signoff/lippe_irt.toml --only lock` compares the copy with the
lock. Items that stay open are listed, each with its reason, in
`tb/pending`; a reason that starts with `tool:` marks a limit of the
sign-off command itself, and the README names the project's check that stands
in for it.

## Order of work

1. `make ci` before every landing (about 15 minutes, the RTL and layout chains side by side).
2. `make layout` and `make backend` for a layout, judged at placement and
   global route before detailed routing.
3. `make signoff` from a clean checkout for a release, then
   `signoff run signoff/lippe_irt.toml --record` on the same views to write
   `runs/signoff.csv`, and `make handoff RUN=NAME` for the hand-off views.

## Changes after a release

The RTL, constraints and layout scripts of a release stay as they are at its
commit, so that make rebuilds its database. A metal-only change to a released
database is a patch applied to a copy of the sources and a scripted stage on
the routed release database that rewires spare cells and routes only the
touched nets, with a sign-off configuration of its own whose `[frozen]` table
holds the change to metal.

Change 2, counter reads that clear, was first made that way on release 2.0's
database. Release 2.1 carries it in the RTL and is laid out anew, so its
patch (`eco/eco2.patch`), stage (`eco/eco2.tcl`), configuration
(`signoff/lippe_irt_eco2.toml`), make include (`eco/eco.mk`) and checks stay
in the tree outside the build and CI, and run at f40735c: there `make
eco2` makes the change on release 2.0's routed database, `make signoff-eco2`
signs it off and `make eco2-fault-fail` runs its bench on faulty copies.

Change 1 was made the same way in release 1.1. Its patch, stage and checks
stand at release 1.1's commit (5ea7a9f) and no longer in the main build,
since the patch is now part of the RTL. The README's Releases table says how
each release is rebuilt from its commit.

The router held back by such a change keeps a non-default rule's spacing only
around the net that it routes. The clock trunks are held, so a change's stage
routes its touched nets under the trunks' rule and clears the rule after, and
measures the changed wires against every trunk's spacing, which the sign-off
command does not judge. For change 2, `make eco2-check-trunk-spacing` makes
that measurement.

`make race-fail` runs the counter race on copies of the sources with faults
put in, and `make checks-fail` calls it.

## The extra testbench and its faults

The locked testbench files stay as the lock gives them. Runs that they have no
room for stand in `tb/lippe_irt_extra_tb.sv`, which the sign-off
configuration declares as an extra bench. The sign-off command runs it in its
coverage and mutant checks only, so `make bench-4state-extra` runs it in four
states, and CI runs that after `make bench-4state`. Each `[[fault]]` of the
configuration applies a patch from `tests/faults/` (a mend of release 2.1
or 2.2 taken back, or change 2's counter clear with one fault in it) to a copy of the
project, and the run of the extra bench that covers it must fail there.
