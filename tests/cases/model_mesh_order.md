# Snoops to one core delivered out of order

Found by the message model (`model/murphi/tsf_messages.m`) with
`MESH_ORDER_RULE` set to false: a core may answer any snoop that the mesh
holds for it, not only the oldest. The integration notes require the mesh to
keep the order of snoops to one core. The bench's mesh must keep that order,
so this case is a check on the bench's own mesh model.

## Sequence

1. Core 1 ReadShared X: fill.
2. Core 0 ReadUnique Y: X moves into the pool as nominated, Y fills unique
   at core 0, and core 0 writes Y.
3. Core 1 ReadShared Y: a SnpShared to core 0 is raised (probe dirty), and Y
   becomes shared with presence {0, 1}.
4. Core 0 ReadShared X: X is cancelled and swaps with Y, which enters the
   pool as nominated, in state shared.
5. The bank grants Y's entry for recall. No dirty-buffer line is reserved.
6. The top sends the SnpShared to core 0 first (the demand-first rule holds),
   then the SnpInvalid.
7. The mesh delivers the SnpInvalid first. Core 0 answers it with the
   modified data.

The model stops with "dirty response without a reserved line".

## Expected behaviour

The mesh delivers the SnpShared first. Core 0 answers it with the data into
the line reserved for it, keeps a clean shared copy, and answers the
SnpInvalid clean.

## Directed test

In the bench's mesh model, assert that the flits to each core are delivered
in the order the block sent them, also when the response delay is random.
