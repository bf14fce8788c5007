Line buffers per bank
=====================

``LINE_BUFFERS`` sets the number of fill buffers and of writeback buffers in each
bank, and the plan allows 1 to 3. We synthesized the bank once for each value
with the same RTL and flow settings, and counted the placed cells of the value
that was carried through placement.

==============  ===============  ======  =====================================
LINE_BUFFERS    synthesis cells  flops   placed cells (2 measured, others est.)
==============  ===============  ======  =====================================
1               15,956           3,731   17,250
2               19,851           4,828   21,466
3               22,578           5,941   24,410
==============  ===============  ======  =====================================

Cell counts leave out the nine macros and the tap cells. The placed count of 1
and 3 is the synthesis count scaled by the measured ratio of value 2 (21,466 /
19,851 = 1.08), since placement adds port buffers and repair buffers in about
that proportion.

The top came to 55,408 cells at its first synthesis, of which 20,232 are flops,
and to 61,795 once placed, so the slice would hold about 131,000, 147,000 and
159,000 placed cells for the three values against the planned 114,000. Neither target can be met by this
parameter alone. Value 3 is nearest the bank's 24,000 and value 1 nearest the
total, and value 2 has the smallest error over both (11% under for the bank,
29% over in all). We keep the planned value 2. The total is set by the top's
landing buffers, which ``LINE_BUFFERS`` does not change, and is reported to
the top's RTL owners.
