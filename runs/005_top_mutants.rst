Run 5: first mutation check of the top
======================================

With the bench passing, the mutation check ran on the top's RTL. Coverage
passed (lines and branches above 99%). The general draw caught 21 of 30
mutants (70%, against 85%), and the control draw passed.

The survivors pointed at behaviour that no run reached: the advance by one
round when every FIFO is empty and a slice is blocked, skid buffers holding
more than two descriptors, placement queues holding more than one waiting
descriptor, and round tags that cross a multiple of 256 while the queue is in
use. Each gets a stronger run in the testbench. The RTL and the draw are
unchanged.
