Sizing the block-prediction search
==================================

The number of block-prediction candidates per group (BP_VECTORS) is the block's one sizing
parameter. We synthesized the whole block at 6 and 8 candidates from the same RTL (the whole-block
synthesis of the flow at the slow corner, registers kept, clock gates inferred), and counted cells
the way sign-off's logic_cells does, with buffers and ties left out.

=========  ==========  ===========  ========  ========  =====  =====  =====  =====
BP_VECTORS  all units   registers    u_enc     u_dec     u_od   u_sm   u_regs others
=========  ==========  ===========  ========  ========  =====  =====  =====  =====
6           39,496      7,053        18,913    12,679    3,334  2,584  1,284  702
8           41,243      7,281        20,384    12,958    3,358  2,567  1,277  699
=========  ==========  ===========  ========  ========  =====  =====  =====  =====

Each candidate costs about 870 cells, most of it in the encoder's search. Neither value comes near
the planned 31,000 cells, and 10 candidates would be further off, so we set BP_VECTORS to 6, the value
nearest the plan. The block is then about 27% over the planned count, well inside the specification's
ceiling of 62,000 cells.

The excess is in the two codec units. Against the plan's 12,500 cells the encoder has 18,913, of
which the search is about 5,000, the group engine about 4,100 and the packer about 3,500. Against the
plan's 8,000 the decoder has 12,679, of which the group engine is about 5,000 and the bit window
about 2,800. The BIST collars (about 1,200 cells) are counted inside the units that hold their macros.
We did not pad or cut any function to reach the planned count.
