; D = A * X + B * Y of an edge from vertex a to vertex b, where A = ya - yb,
; B = xb - xa and X, Y are vertex a about the first sample of any tile
; (64 * tile + 4, in 1/16 pixel), lies within +-(65535^2 - 1), the bound of
; record.sv; A, B, X and Y each fit 17 bits. z3 answers unsat.
;
; A 34-bit D that equals A * X + B * Y mod 2^34 (edge_product of record.sv)
; is then this integer, since the bound is below 2^33.
(set-logic QF_NIA)
(declare-const xa Int)
(declare-const ya Int)
(declare-const xb Int)
(declare-const yb Int)
(declare-const tile_x Int)
(declare-const tile_y Int)
(assert (and (<= 0 xa 65535) (<= 0 ya 65535) (<= 0 xb 65535) (<= 0 yb 65535)))
(assert (and (<= 0 tile_x 1023) (<= 0 tile_y 1023)))

(define-fun a () Int (- ya yb))
(define-fun b () Int (- xb xa))
(define-fun x () Int (- xa (+ (* 64 tile_x) 4)))
(define-fun y () Int (- ya (+ (* 64 tile_y) 4)))
(define-fun d () Int (+ (* a x) (* b y)))
(define-fun operand ((v Int)) Bool (and (<= (- 65536) v) (<= v 65535)))

(assert (or (> d 4294836224) (< d (- 4294836224))
            (not (operand a)) (not (operand b)) (not (operand x)) (not (operand y))))
(check-sat)
