# Old snoop response after a core-domain reset

Found by the message model (`model/murphi/tsf_messages.m`, reset
configuration) with `ACK_LOW_RULE` set to false: the mesh lowers
`mesh_link_ack` without discarding the traffic of the earlier link. Second
review case 5. Bench run: `link_reset` and `core_reset`.

## Sequence

1. Core 1 ReadShared X and ReadShared Y: X moves into the pool, Y fills with
   presence {1}.
2. Core 0 ReadUnique Y: SnpUnique to core 1 from tracker entry 1,
   generation 0.
3. Core 1 answers. The response is in the mesh.
4. `rst_n`: the block restarts empty, tracker generations restart at 0, and
   `mesh_link_active` falls.
5. The mesh lowers `mesh_link_ack` while the response is still in it.
6. The block raises `mesh_link_active` and the mesh raises
   `mesh_link_ack`.
7. The old response (transaction 1, generation 0, core 1) arrives.

The model stops with "response the tracker does not expect". Had a new
demand probe to core 1 taken tracker entry 1 first, the old response would
have completed it before core 1 answered, and the home node would grant a
line that core 1 still holds.

## Expected behaviour

The mesh discards every snoop and response of the block before it lowers
`mesh_link_ack`. A response that still arrives with no outstanding
transaction is dropped and counted in DROPPED.

## Directed test

Reset with a snoop response in flight and hold `mesh_link_ack` high for a
long time after the array clear: `mesh_link_active` must stay low until
`mesh_link_ack` has been seen low. Deliver a response beat while the link is
down: it must get no credit and leave DROPPED unchanged. After the link is
up, deliver a response whose transaction is not outstanding: it must be
dropped, its credit returned and DROPPED raised by one.
