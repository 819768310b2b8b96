# Reset synchronizer wrapper, as seen from its domain.


class ResetSynchronizer:
    """Two flops released by the domain clock; in test mode the raw reset passes.

    The flops are scan flops, so in shift they carry scan data. With
    `bypass_in_test` clear the wrapper behaves as the plan did before review.
    """

    def __init__(self, bypass_in_test=True):
        self.bypass_in_test = bypass_in_test
        self.flops = [0, 0]

    def output(self, raw_n, test_mode):
        if not raw_n:
            return 0
        if test_mode and self.bypass_in_test:
            return raw_n
        return self.flops[1]

    def edge(self, raw_n, test_mode, scan_en=0, scan_in=0):
        """One clock edge; returns the domain's reset (active low) after it."""
        if not raw_n:
            self.flops = [0, 0]
        elif scan_en:
            self.flops = [scan_in, self.flops[0]]
        else:
            self.flops = [1, self.flops[0]]
        return self.output(raw_n, test_mode)
