# Lookups resuming before the mesh has discarded old snoops

Found by the message model (`model/murphi/tsf_messages.m`, reset
configuration) with `WAIT_FOR_LINK` set to false: lookups resume after the
array clear without waiting for `mesh_link_ack` to be seen low. Bench run:
`core_reset` and `link_reset`.

## Sequence

1. Core 1 ReadShared X: fill.
2. Core 0 ReadUnique X: SnpUnique to core 1 is sent and is still in the
   mesh.
3. `rst_n`: the block restarts empty, the private caches are flushed, and
   `mesh_link_active` falls. The mesh has not yet discarded the snoop.
4. The array clear ends and `hn_req_ready` rises.
5. Core 1 ReadUnique X: a miss, filled with presence {1}, unique. Core 1 is
   granted X and writes it.
6. The old SnpUnique reaches core 1, which invalidates X and answers with the
   modified data. The mesh discards that response with the old link's
   traffic.
7. Core 1 ReadShared X: the filter still has core 1 as the unique owner, so
   nothing is probed and the home node reads X from the slice.

The slice holds the data from before step 5. The model stops with "home node
read stale data".

## Expected behaviour

After `rst_n`, `hn_req_ready` stays low until the array clear is done and the
block has seen `mesh_link_ack` low, which tells it that the mesh has
discarded every snoop of the earlier link.

## Directed test

Reset while the mesh holds an undelivered snoop, keep `mesh_link_ack` high
for a long time after the array clear, and check that `hn_req_ready` stays
low until `mesh_link_ack` falls. Then deliver nothing of the old link and
check a lookup in the first cycle after `hn_req_ready` rises.
