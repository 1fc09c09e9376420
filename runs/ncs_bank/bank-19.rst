bank-19: budgets for each port bit, and the bank signed off on them
===================================================================

top-43's flat timing found 966 bank port bits over their group budgets,
nearly all request inputs of the far banks (779.3 ps against 578.9 ps),
although the flat paths through them met setup. The group's budget is set
by its worst path inside the bank, through a queue's head register (about
308 ps), while the bits that arrive late end at the bank's first register.

``make bank-port-times`` now times every port bit of the routed bank (run
bank-18) at SS and FF against the group budgets that it was built on, and
``scripts/budgets.py`` gives each bit its group's budget plus its slack,
less 10 ps, rounded down to 10 ps. The result is 34 budget sets over the 822
data ports. Against top-43's flat timing:

.. code-block:: text

                               group budgets     per-bit budgets
   bank port bits over         966               14 (rsp_valid, nine request bits, ret_grant)
   request max budgets (ps)    578.9             570 to 780
   response max budgets (ps)   631.3             680 to 790

Building the bank on the per-bit budgets failed four times. The first try
also lowered each bit's min budget to the bank's hold allowance plus 10 ps;
the hold repair on the global routes then found 774 endpoints within its
10 ps margin and ran for 35 minutes before it was stopped. With 20 ps, with
25 ps, and then with only the reset's min budget lowered, the hold repair
after the tree could not add delay on the short input paths (RSZ-0064:
"Unable to repair all hold checks within margin"), since their setup slack
was now only the margin. The hold repair on the global routes then found
about 345 endpoints within its margin, and the global route after it failed
(GRT-0232, congestion at the pin row, 297 to 327 s into the stage).

So the bank stays built on the group budgets (bank-18's layout, unchanged),
and its sign-off reads ``constraints/bank_budgets_by_bit.sdc`` after each
mode's SDC, which sets the per-bit delays over the group's. The reset's min
budget is lowered to 0 ps from the bank's own hold allowance (69.8 ps of
slack at FF), because its last stage stands right over the bank and arrived
6.3 ps after the clock at FF on top-43.

The whole ``signoff run signoff/ncs_bank.toml`` on bank-18's database with
the per-bit budgets (commit of this record, ``--out build/signoff/bank18b``):

.. code-block:: text

   SIGNOFF PASS ncs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   output_setup/func/SS pass 0.005276 ns, u_response/ret_port0[1]$_SDFF_PN0_/QN to ret_port0[1]
   setup/func/SS        pass 0.014745 ns, req3_data[138] to g_queue[3].u_queue/entry[466]$_DFF_P_/D
   hold/func/SS         pass 0.01173 ns, scan_in[0] to u_response/rsp_edge$_DFF_P_/SI

Setup at SS went from +7.8 ps (group budgets) to +5.3 ps. The sign-off's own
extraction reads a few picoseconds short of the flow's, so a bit's 10 ps
margin showed as 5.3 ps on the worst output.
