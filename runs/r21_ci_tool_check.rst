.. ----------------------------------------------------------------------------
.. r21_ci_tool_check.rst  Tool check ahead of the first CI step
.. ----------------------------------------------------------------------------

==========================================
r21: Tool check ahead of the first CI step
==========================================

1. Finding
==========

The CI entry point looked up ``signoff``, ``verilator``, ``openroad`` and
``yosys`` before its first step. The build runs synthesis, layout, simulation
and equivalence through the four tools of ``tools/``, which it did not look
up, and never runs ``verilator`` or ``yosys`` itself. A missing tool of the
four was found only when its step started, minutes into the run.

2. Check
========

``make tools-check`` looks up the tools layer's four commands
(``TOOL_COMMANDS``) and the open tools that the build's own steps run
(``openroad``, ``sta``, ``signoff``, ``python3``, ``sha256sum`` and the Python
named by ``PYTHON_EXE``), checks that this Python has the klayout module, and
has each of the four print its version (``TOOL_VERSION_CHECK``). It prints the
missing ones and stops. ``.ci/run`` calls it before ``make ci``, and ``make ci``
runs it first as well. It was run three times at commit d356449, as given
below.

===============================================  ==========================================================
Input                                            Result
===============================================  ==========================================================
The simulator's command left off the path        Stopped with the command's name as missing, exit 2, after
                                                 0.02 s
An equivalence checker that exits 1 when asked   Stopped with the checker named as printing no version,
for its version                                  exit 2
The machine's path                               Every command found and listed
===============================================  ==========================================================

The messages are kept with the tools' notes in ``tools/README.rst``. The first
two ran ``.ci/run`` with a path of links to every other tool, and stopped
before any build step.
