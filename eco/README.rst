Metal-only release bases
========================

A metal-only release is held to the layouts of its base (*Maratea-XTC
architecture*, "Release 3.0: a new base with clock slew and Vt margin").
This folder holds the digest list of each base, written at the base's
release and read by ``make check-base`` and ``make metal-release-faults``
through ``METAL_BASE_DIGESTS``.

.. list-table::
   :header-rows: 1

   * - File
     - Base
     - Written by
   * - ``base_3_0.sha256``
     - release 3.0, release build ``r7``
     - ``python3 flow/checks/base_digests.py --build build --write
       eco/base_3_0.sha256`` on that build
   * - ``base_3_0_1250.sha256``
     - release 3.0-1250, release build ``rc``
     - ``python3 flow/checks/base_digests.py --build build --write
       eco/base_3_0_1250.sha256`` on that build
   * - ``base_3_0_1_1250.sha256``
     - release 3.0.1-1250, release build ``re``
     - ``python3 flow/checks/base_digests.py --build build --write
       eco/base_3_0_1_1250.sha256`` on that build

The layouts of 3.0 and 3.0-1250 rebuild at their release commits,
``1476b5d`` and ``67e450d``, and only there do they meet their lists. A
metal-only release of either starts from that commit.

The list is generated: it is never edited by hand. Release 2.0's list,
the base of 2.1, stands at 2.1's release commit ``369481b`` as
``eco/2.1/base_2_0.sha256``.
